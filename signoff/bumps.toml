# Written by flow/bumps.tcl from the floorplan (make floorplan, build/flow/bumps.toml).
# Copied here when the die changes.

[power]
sources.VDD = [
  ["M9", 69.400, 31.570],
  ["M9", 58.600, 31.570],
  ["M9", 26.200, 71.570],
]
sources.VDD_EST = [
  ["M9", 150.670, 31.570],
  ["M9", 139.870, 31.570],
  ["M9", 226.270, 31.570],
  ["M9", 312.670, 31.570],
  ["M9", 301.870, 31.570],
  ["M9", 388.270, 31.570],
  ["M9", 107.470, 71.570],
  ["M9", 193.870, 71.570],
  ["M9", 183.070, 71.570],
  ["M9", 269.470, 71.570],
  ["M9", 258.670, 71.570],
  ["M9", 345.070, 71.570],
]
sources.VSS = [
  ["M9", 33.400, 31.570],
  ["M9", 22.600, 31.570],
  ["M9", 103.870, 31.570],
  ["M9", 190.270, 31.570],
  ["M9", 179.470, 31.570],
  ["M9", 265.870, 31.570],
  ["M9", 352.270, 31.570],
  ["M9", 341.470, 31.570],
  ["M9", 65.800, 71.570],
  ["M9", 147.070, 71.570],
  ["M9", 233.470, 71.570],
  ["M9", 222.670, 71.570],
  ["M9", 309.070, 71.570],
  ["M9", 384.670, 71.570],
]
