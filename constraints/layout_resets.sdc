# Reset pin arrival for layout

# Give both reset pins an early arrival
# The test modes drive both pins from the tester on their clocks and check hold into the first stage of
# each synchroniser, but the layout is repaired in the functional mode alone. The flow reads this file
# after constraints/func.sdc, whose port variables it uses, so that repair mends that hold. Sign-off's
# functional mode reads func.sdc alone, where an input delay on a reset pin would need a port budget
# that the specification does not give.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$control_outside -min 0 [get_ports ctrl_rst_n]
