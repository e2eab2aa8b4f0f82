# Sign-off configuration of ECO 2 on release 1.3: DROP_STATUS bits 21:16 and metal revision 1,
# in metal alone. The limits are the specification's and the same as release 1.3's. The design
# is the copy that make eco2-src patches under build/eco2, and the layout is release 1.3's final
# database changed by flow/eco2.tcl and flow/eco2_route.tcl.
include = ["signoff/xsw.limits.toml", "signoff/xsw.power_sources.toml", "signoff/xsw.common.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/xsw_synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# Release 1.3's final layout is the start, and only metal may differ
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "pins", "outline", "ports", "clock_tree"]
reason = "a metal-only change: spare cells and the revision alternate are connected, no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Our estimate of the rerouted nets, from the netlist change alone:
# - each port's set term: the three drop flags gain a load, and the NAND, the NOR and the
#   buffer drive new nets, 6 nets a port, 36;
# - each status bit: the flop's QN and D, the clearing and kept terms, the AOI output, the
#   flop's value, the inverted read-back term and the new response D are new (8), the write
#   data bit and a core reset net gain a load, and the old response D loses the register and
#   gains the XNOR (3), 11 a bit, 66;
# - shared: the clear select and its inverse, the plain-read and word-decode nets and the
#   read select, 5;
# - the tie net of each group that gives up a spare, about 20 groups;
# - the revision bit's net and its alternate's, 2.
# 36 + 66 + 5 + 20 + 2 = 129 nets, so about 130.
[[goal]]
figure = "nets_rerouted"
max = 260

# Mutants of the new logic, planted in the patched copy; each must fail the bench's directed
# run of the drop status bits

[[fault]]
patch = "eco/eco2/faults/01_every_drop.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/02_overflow_drop.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/03_full_drop.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/04_not_sticky.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/05_clear_wins.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/06_ports_swapped.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/07_no_reset.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/08_not_read_back.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/09_overflow_clear_from_21_16.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/10_metal_revision_zero.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/11_full_clear_from_21_16.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/12_dest_clear_from_5_0.patch"
fails = "bench:run/test=drop_status"

[[fault]]
patch = "eco/eco2/faults/13_set_one_edge_late.patch"
fails = "bench:run/test=drop_status"

# Committed hand-off views of release 1.4, rebuilt by make eco2-handoff and copied by
# make eco2-views
[[rebuilt]]
committed = "views/release_1.4/xsw.lef"
built = "build/eco2/handoff/xsw.lef"

[[rebuilt]]
committed = "views/release_1.4/xsw_func_SS.lib"
built = "build/eco2/handoff/xsw_func_SS.lib"

[[rebuilt]]
committed = "views/release_1.4/xsw_func_TT.lib"
built = "build/eco2/handoff/xsw_func_TT.lib"

[[rebuilt]]
committed = "views/release_1.4/xsw_func_FF.lib"
built = "build/eco2/handoff/xsw_func_FF.lib"
