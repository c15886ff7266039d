# Written by flow/bumps.tcl from the floorplan (make floorplan, build/flow/bumps.toml).
# Copied here when the die changes.

[power]
sources.VDD = [
  ["M9", 69.400, 31.030],
  ["M9", 58.600, 31.030],
  ["M9", 26.200, 71.030],
]
sources.VDD_EST = [
  ["M9", 145.378, 31.030],
  ["M9", 231.778, 31.030],
  ["M9", 220.978, 31.030],
  ["M9", 307.378, 31.030],
  ["M9", 296.578, 31.030],
  ["M9", 382.978, 31.030],
  ["M9", 102.178, 71.030],
  ["M9", 188.578, 71.030],
  ["M9", 177.778, 71.030],
  ["M9", 264.178, 71.030],
  ["M9", 350.578, 71.030],
  ["M9", 339.778, 71.030],
]
sources.VSS = [
  ["M9", 22.600, 31.030],
  ["M9", 109.378, 31.030],
  ["M9", 98.578, 31.030],
  ["M9", 184.978, 31.030],
  ["M9", 271.378, 31.030],
  ["M9", 260.578, 31.030],
  ["M9", 346.978, 31.030],
  ["M9", 336.178, 31.030],
  ["M9", 65.800, 71.030],
  ["M9", 141.778, 71.030],
  ["M9", 228.178, 71.030],
  ["M9", 217.378, 71.030],
  ["M9", 303.778, 71.030],
  ["M9", 390.178, 71.030],
  ["M9", 379.378, 71.030],
]
