set "::so::activity(clk)" {1e+08 0.5}
set "::so::activity(u_mem.u_macro.clk0)" {1e+08 0.5}
set "::so::activity(u_mem.u_macro.clk1)" {1e+08 0.5}
set "::so::activity(u_mem.u_macro.csb0)" {100 0.75}
set "::so::activity(count_reg.Q)" {2.5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        $setter $object {*}$::so::activity([get_full_name $object])
    }
}
