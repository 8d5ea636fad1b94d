`verilator_config
// package constants are shared, not every unit uses every one
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "*rtl/*/*_pkg.sv"
// primitive models carry their own timescale
lint_off -rule TIMESCALEMOD
// the transmit path's own frame strobes duplicate the lane's counters
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ngauruhoe_chip.sv" -match "*tx_frame_sent*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ngauruhoe_chip.sv" -match "*tx_abort*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ngauruhoe_chip.sv" -match "*tx_level*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ngauruhoe_chip.sv" -match "*tx_bytes*"
// only D1 of the flash is read, D0 to D3 are driven for quad-capable parts held in single mode
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ngauruhoe_chip.sv" -match "*flash_d_i*"
// behavioural models of the device primitives are not part of the design
lint_off -file "*tb/prims/*"
