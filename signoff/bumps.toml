# Written by flow/bumps.tcl from the floorplan (make floorplan, build/flow/bumps.toml).
# Copied here when the die or the M9 straps change.

[power]
sources.VDD = [
  ["M9", 71.200, 31.030],
  ["M9", 66.000, 31.030],
  ["M9", 60.800, 31.030],
  ["M9", 29.600, 71.030],
  ["M9", 24.400, 71.030],
  ["M9", 19.200, 71.030],
]
sources.VDD_EST = [
  ["M9", 147.578, 31.030],
  ["M9", 142.378, 31.030],
  ["M9", 137.178, 31.030],
  ["M9", 230.778, 31.030],
  ["M9", 225.578, 31.030],
  ["M9", 220.378, 31.030],
  ["M9", 308.778, 31.030],
  ["M9", 303.578, 31.030],
  ["M9", 298.378, 31.030],
  ["M9", 391.978, 31.030],
  ["M9", 386.778, 31.030],
  ["M9", 381.578, 31.030],
  ["M9", 376.378, 31.030],
  ["M9", 111.178, 71.030],
  ["M9", 105.978, 71.030],
  ["M9", 100.778, 71.030],
  ["M9", 189.178, 71.030],
  ["M9", 183.978, 71.030],
  ["M9", 178.778, 71.030],
  ["M9", 267.178, 71.030],
  ["M9", 261.978, 71.030],
  ["M9", 256.778, 71.030],
  ["M9", 350.378, 71.030],
  ["M9", 345.178, 71.030],
  ["M9", 339.978, 71.030],
]
sources.VSS = [
  ["M9", 27.000, 31.030],
  ["M9", 21.800, 31.030],
  ["M9", 16.600, 31.030],
  ["M9", 108.578, 31.030],
  ["M9", 103.378, 31.030],
  ["M9", 98.178, 31.030],
  ["M9", 191.778, 31.030],
  ["M9", 186.578, 31.030],
  ["M9", 181.378, 31.030],
  ["M9", 176.178, 31.030],
  ["M9", 269.778, 31.030],
  ["M9", 264.578, 31.030],
  ["M9", 259.378, 31.030],
  ["M9", 347.778, 31.030],
  ["M9", 342.578, 31.030],
  ["M9", 337.378, 31.030],
  ["M9", 68.600, 71.030],
  ["M9", 63.400, 71.030],
  ["M9", 58.200, 71.030],
  ["M9", 150.178, 71.030],
  ["M9", 144.978, 71.030],
  ["M9", 139.778, 71.030],
  ["M9", 228.178, 71.030],
  ["M9", 222.978, 71.030],
  ["M9", 217.778, 71.030],
  ["M9", 311.378, 71.030],
  ["M9", 306.178, 71.030],
  ["M9", 300.978, 71.030],
  ["M9", 389.378, 71.030],
  ["M9", 384.178, 71.030],
  ["M9", 378.978, 71.030],
]
