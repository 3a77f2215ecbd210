# POWER
# Release 1.2. The feed points are the bump pads of the integration notes, three on the M9 strap under
# each pad. Written by make compact-bumps-commit from the bumps.toml that flow/compact/final_report.tcl
# writes from the layout.
[power]
sources.VDD = [
  ["M9", 24.712, 8.380],
  ["M9", 24.712, 13.380],
  ["M9", 24.712, 18.380],
  ["M9", 62.152, 8.380],
  ["M9", 62.152, 13.380],
  ["M9", 62.152, 18.380],
  ["M9", 99.592, 8.380],
  ["M9", 99.592, 13.380],
  ["M9", 99.592, 18.380],
  ["M9", 137.032, 8.380],
  ["M9", 137.032, 13.380],
  ["M9", 137.032, 18.380],
  ["M9", 174.472, 8.380],
  ["M9", 174.472, 13.380],
  ["M9", 174.472, 18.380],
  ["M9", 24.712, 43.380],
  ["M9", 24.712, 48.380],
  ["M9", 24.712, 53.380],
  ["M9", 62.152, 43.380],
  ["M9", 62.152, 48.380],
  ["M9", 62.152, 53.380],
  ["M9", 99.592, 43.380],
  ["M9", 99.592, 48.380],
  ["M9", 99.592, 53.380],
  ["M9", 137.032, 43.380],
  ["M9", 137.032, 48.380],
  ["M9", 137.032, 53.380],
  ["M9", 174.472, 43.380],
  ["M9", 174.472, 48.380],
  ["M9", 174.472, 53.380],
  ["M9", 24.712, 78.380],
  ["M9", 24.712, 83.380],
  ["M9", 24.712, 88.380],
  ["M9", 62.152, 78.380],
  ["M9", 62.152, 83.380],
  ["M9", 62.152, 88.380],
  ["M9", 99.592, 78.380],
  ["M9", 99.592, 83.380],
  ["M9", 99.592, 88.380],
  ["M9", 24.712, 113.380],
  ["M9", 24.712, 118.380],
  ["M9", 24.712, 123.380],
  ["M9", 62.152, 113.380],
  ["M9", 62.152, 118.380],
  ["M9", 62.152, 123.380],
  ["M9", 99.592, 113.380],
  ["M9", 99.592, 118.380],
  ["M9", 99.592, 123.380],
]
sources.VSS = [
  ["M9", 9.992, 8.380],
  ["M9", 9.992, 13.380],
  ["M9", 9.992, 18.380],
  ["M9", 47.432, 8.380],
  ["M9", 47.432, 13.380],
  ["M9", 47.432, 18.380],
  ["M9", 84.872, 8.380],
  ["M9", 84.872, 13.380],
  ["M9", 84.872, 18.380],
  ["M9", 122.312, 8.380],
  ["M9", 122.312, 13.380],
  ["M9", 122.312, 18.380],
  ["M9", 159.752, 8.380],
  ["M9", 159.752, 13.380],
  ["M9", 159.752, 18.380],
  ["M9", 9.992, 43.380],
  ["M9", 9.992, 48.380],
  ["M9", 9.992, 53.380],
  ["M9", 47.432, 43.380],
  ["M9", 47.432, 48.380],
  ["M9", 47.432, 53.380],
  ["M9", 84.872, 43.380],
  ["M9", 84.872, 48.380],
  ["M9", 84.872, 53.380],
  ["M9", 122.312, 43.380],
  ["M9", 122.312, 48.380],
  ["M9", 122.312, 53.380],
  ["M9", 159.752, 43.380],
  ["M9", 159.752, 48.380],
  ["M9", 159.752, 53.380],
  ["M9", 9.992, 78.380],
  ["M9", 9.992, 83.380],
  ["M9", 9.992, 88.380],
  ["M9", 47.432, 78.380],
  ["M9", 47.432, 83.380],
  ["M9", 47.432, 88.380],
  ["M9", 84.872, 78.380],
  ["M9", 84.872, 83.380],
  ["M9", 84.872, 88.380],
  ["M9", 9.992, 113.380],
  ["M9", 9.992, 118.380],
  ["M9", 9.992, 123.380],
  ["M9", 47.432, 113.380],
  ["M9", 47.432, 118.380],
  ["M9", 47.432, 123.380],
  ["M9", 84.872, 113.380],
  ["M9", 84.872, 118.380],
  ["M9", 84.872, 123.380],
]
