# Functional and shift modes for repair

# Give the functional constraints a mode of their own
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Add the shift mode at both corners
# Hold between reg_clk and clk is timed in shift alone, where the tester runs both clocks in step.
# A repair that read only the functional constraints would leave those ends unpadded.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Leave the functional mode current, so that the stage writes its constraints
set_mode func
