# Every supply net must be one connected grid that reaches its pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
