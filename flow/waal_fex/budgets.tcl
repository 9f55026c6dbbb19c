# Engine port budgets, timed as the top's side of each path
#
# The engines are closed against budgets at their pins (integration notes,
# Engine port budgets). Through the engines' timing views alone the top
# sees only the engines' short capture paths, and repair then leaves its
# own side of the column bus far longer than the budget. So the layout
# steps set the views' arcs at these inputs aside and hold each path from
# a top register to the budget itself, counted from the launch edge without
# clock latency. 0.3 ns of each budget is kept back for the skew between
# the launch registers and the engines' registers, which flat timing shows.
# The engines read neither col_parity nor col_link_valid, so those pins
# have no arc and are left out. Sign-off and flat timing time every pin
# through the views as before.
set budget_skew 0.3
set input_budgets {col_* 6.0 cfg_apply 5.0}
set unread_inputs {col_parity col_link_valid*}

foreach engine [get_cells ${::core_path}u_engine*] {
    foreach pin [get_pins -of_objects $engine -filter "direction == input"] {
        set port [lindex [split [get_full_name $pin] /] end]
        set unread 0
        foreach pattern $unread_inputs {
            if {[string match $pattern $port]} {
                set unread 1
            }
        }
        if {$unread} continue
        foreach {pattern budget} $input_budgets {
            if {![string match $pattern $port]} continue
            set_disable_timing -from clk -to $port $engine
            set_max_delay [expr {$budget - $budget_skew}] -ignore_clock_latency -to $pin
            set_min_delay $budget_skew -ignore_clock_latency -to $pin
        }
    }
}

# The candidates and cfg_staged, from the engine's pin to the top's
# registers, in the same way: each path starts at the pin.
set output_budgets {cand_* 8.0 cfg_staged 8.0}
set captures [all_registers -data_pins]
foreach {pattern budget} $output_budgets {
    set pins [get_pins ${::core_path}u_engine*/$pattern]
    set_max_delay [expr {$budget - $budget_skew}] -ignore_clock_latency -from $pins -to $captures
    set_min_delay $budget_skew -ignore_clock_latency -from $pins -to $captures
}

# u_engine3's ring output runs unregistered to the north edge, and in shift
# the engines' budget leaves that wire 2.0 ns beside the block's own 10 ns
# at its pins. It is held to 1.5 ns from the engine's pin, in func, where
# the layout steps time the ports with their 40 ns output delay.
set ring_out_delay 40.0
set_max_delay [expr {$ring_out_delay + 1.5}] -ignore_clock_latency \
    -from [get_pins ${::core_path}u_engine3/ring_out_*] -to [get_ports ring_out_*]
