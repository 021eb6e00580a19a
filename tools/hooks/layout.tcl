# laypnr's own settings for the layout stages, called by name from the flow's scripts

# repairs and placement price the power of the workload at the level's ports; its clock pins priced too
proc hook_price_power {vcd scope} {
    set_power_test -input_vcd $vcd -scope $scope
    set_opt_config -area_per_power 1
}
