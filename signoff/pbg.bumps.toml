# POWER
# Releases 1.0 and 1.1. The feed points are the bump pads of the integration notes, three on the M9 strap under each pad,
# as flow/bumps.tcl writes them from the layout.
[power]
sources.VDD = [
  ["M9", 22.800, 3.400],
  ["M9", 22.800, 8.400],
  ["M9", 22.800, 13.400],
  ["M9", 60.240, 3.400],
  ["M9", 60.240, 8.400],
  ["M9", 60.240, 13.400],
  ["M9", 97.680, 3.400],
  ["M9", 97.680, 8.400],
  ["M9", 97.680, 13.400],
  ["M9", 135.120, 3.400],
  ["M9", 135.120, 8.400],
  ["M9", 135.120, 13.400],
  ["M9", 172.560, 3.400],
  ["M9", 172.560, 8.400],
  ["M9", 172.560, 13.400],
  ["M9", 22.800, 38.400],
  ["M9", 22.800, 43.400],
  ["M9", 22.800, 48.400],
  ["M9", 60.240, 38.400],
  ["M9", 60.240, 43.400],
  ["M9", 60.240, 48.400],
  ["M9", 97.680, 38.400],
  ["M9", 97.680, 43.400],
  ["M9", 97.680, 48.400],
  ["M9", 135.120, 38.400],
  ["M9", 135.120, 43.400],
  ["M9", 135.120, 48.400],
  ["M9", 172.560, 38.400],
  ["M9", 172.560, 43.400],
  ["M9", 172.560, 48.400],
  ["M9", 22.800, 73.400],
  ["M9", 22.800, 78.400],
  ["M9", 22.800, 83.400],
  ["M9", 60.240, 73.400],
  ["M9", 60.240, 78.400],
  ["M9", 60.240, 83.400],
  ["M9", 97.680, 73.400],
  ["M9", 97.680, 78.400],
  ["M9", 97.680, 83.400],
  ["M9", 22.800, 108.400],
  ["M9", 22.800, 113.400],
  ["M9", 22.800, 118.400],
  ["M9", 60.240, 108.400],
  ["M9", 60.240, 113.400],
  ["M9", 60.240, 118.400],
  ["M9", 97.680, 108.400],
  ["M9", 97.680, 113.400],
  ["M9", 97.680, 118.400],
]
sources.VSS = [
  ["M9", 8.080, 20.900],
  ["M9", 8.080, 25.900],
  ["M9", 8.080, 30.900],
  ["M9", 45.520, 20.900],
  ["M9", 45.520, 25.900],
  ["M9", 45.520, 30.900],
  ["M9", 82.960, 20.900],
  ["M9", 82.960, 25.900],
  ["M9", 82.960, 30.900],
  ["M9", 120.400, 20.900],
  ["M9", 120.400, 25.900],
  ["M9", 120.400, 30.900],
  ["M9", 157.840, 20.900],
  ["M9", 157.840, 25.900],
  ["M9", 157.840, 30.900],
  ["M9", 8.080, 55.900],
  ["M9", 8.080, 60.900],
  ["M9", 8.080, 65.900],
  ["M9", 45.520, 55.900],
  ["M9", 45.520, 60.900],
  ["M9", 45.520, 65.900],
  ["M9", 82.960, 55.900],
  ["M9", 82.960, 60.900],
  ["M9", 82.960, 65.900],
  ["M9", 120.400, 55.900],
  ["M9", 120.400, 60.900],
  ["M9", 120.400, 65.900],
  ["M9", 157.840, 55.900],
  ["M9", 157.840, 60.900],
  ["M9", 157.840, 65.900],
  ["M9", 8.080, 90.900],
  ["M9", 8.080, 95.900],
  ["M9", 8.080, 100.900],
  ["M9", 45.520, 90.900],
  ["M9", 45.520, 95.900],
  ["M9", 45.520, 100.900],
  ["M9", 82.960, 90.900],
  ["M9", 82.960, 95.900],
  ["M9", 82.960, 100.900],
  ["M9", 8.080, 125.900],
  ["M9", 8.080, 130.900],
  ["M9", 8.080, 135.900],
  ["M9", 45.520, 125.900],
  ["M9", 45.520, 130.900],
  ["M9", 45.520, 135.900],
  ["M9", 82.960, 125.900],
  ["M9", 82.960, 130.900],
  ["M9", 82.960, 135.900],
]
