# Sign-off configuration of ECO 1 on release 1.1, sideband parity injection. The limits are the
# specification's and the same as release 1.1's. The design is the copy that make eco1-src
# patches under build/eco1, and the layout is release 1.1's routed database changed by
# flow/eco1.tcl.
include = ["signoff/xsw.limits.toml", "signoff/xsw.power_sources.toml", "signoff/xsw.common.toml"]
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/xsw_synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Release 1.1's final layout is the start
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["g_port[*].u_buffer.sideband_inject$_SDFFE_PP0P_"]
reason = "the six new registers are sinks of the clock nets of the payload injection registers; no clock cell is added, moved or resized"

# Targets of the ECO
# Our estimate of the cells: each of the six ports takes the new register, the two gates of its
# next state copied from the payload injection register, a buffer or inverter that taps its
# write data bit, an inverter for its own value, an AND, a delay cell and an XOR in the
# sideband write data, and a NOR and an OR in the read-back, 10 cells. The PERR_INJECT read
# select takes 17 gates (three of them taps), the BIST busy flag one tap, and hold or slew
# repair at most one cell a port: 6 x 10 + 17 + 1 + 6 = 84 cells.
# Nets: every new cell drives a new net (84), and each port changes about eight nets of the
# start (clock leaf, scan enable, scan link in and out, write data bit, the two leaves of the
# copied next state, the memory's bit 33 and the response bit's D), which is 48, with the 19
# register outputs of the read select, the BIST busy flag and two input ports:
# 84 + 48 + 22 = 154 nets.
[[goal]]
figure = "cells_added"
max = 168

[[goal]]
figure = "nets_rerouted"
max = 308

[[goal]]
figure = "cells_moved"
max = 0

# Mutants of the new logic, planted in the patched copy; each must fail the bench's directed
# run of parity injection

[[fault]]
patch = "eco/eco1/faults/01_sideband_not_inverted.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/02_sideband_wrong_bit.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/03_sideband_no_self_clear.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/04_sideband_clear_wins.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/05_sideband_clear_on_write_turn.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/06_sideband_clear_on_arrival.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/07_sideband_reset_lost.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/08_sideband_not_read_back.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/09_sideband_write_ignored.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/10_payload_sets_sideband.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/11_sideband_wrong_port.patch"
fails = "bench:run/test=parity_inject"

[[fault]]
patch = "eco/eco1/faults/12_sideband_cleared_by_drop.patch"
fails = "bench:run/test=parity_inject"

# Committed hand-off views of release 1.2, rebuilt by make eco1-handoff and copied by
# make eco1-views
[[rebuilt]]
committed = "views/release_1.2/xsw.lef"
built = "build/eco1/handoff/xsw.lef"

[[rebuilt]]
committed = "views/release_1.2/xsw_func_SS.lib"
built = "build/eco1/handoff/xsw_func_SS.lib"

[[rebuilt]]
committed = "views/release_1.2/xsw_func_TT.lib"
built = "build/eco1/handoff/xsw_func_TT.lib"

[[rebuilt]]
committed = "views/release_1.2/xsw_func_FF.lib"
built = "build/eco1/handoff/xsw_func_FF.lib"
