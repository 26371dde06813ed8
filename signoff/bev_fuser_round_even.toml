# Revision 2 of the top (ECO round_even): revision 1's routed top with the radar ties
# rounded to even and the ID 0x4245_5602, as flow/round_even.mk builds it. Modes, SDCs,
# macros (the partitions' views of the same build) and crossings are bev_fuser.toml's.
include = "signoff/bev_fuser_round_even.limits.toml"
design = "build/bev_fuser_round_even/design/design.json"

[files]
synth = "build/bev_fuser_round_even/synth.v"   # the patched top, resynthesised: the equivalence reference
odb = "build/bev_fuser_round_even/final.odb"
gds = "build/bev_fuser_round_even/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_fuser.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_fuser.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bev_mapper"
lef = "build/bev_mapper/views/bev_mapper.lef"
gds = "build/bev_mapper/final.gds"
lib = { slow = "build/bev_mapper/views/bev_mapper.slow.lib", typical = "build/bev_mapper/views/bev_mapper.typical.lib", fast = "build/bev_mapper/views/bev_mapper.fast.lib" }

[[macro]]
name = "bev_bank"
lef = "build/bev_bank/views/bev_bank.lef"
gds = "build/bev_bank/final.gds"
lib = { slow = "build/bev_bank/views/bev_bank.slow.lib", typical = "build/bev_bank/views/bev_bank.typical.lib", fast = "build/bev_bank/views/bev_bank.fast.lib" }

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken as data by a two-flop synchronizer in its own domain"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.request_level*", "u_reg_block.acknowledge_level*"]
reason = "request and acknowledge levels of the four-phase register crossing, each into a bev_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*.reset*"]
to = ["u_reg_block.u_clk_reset_sync.stage1*"]
reason = "the clk domain's reset flag into a bev_sync on cfg_clk, from whichever of the equal reset registers synthesis keeps"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.held_write*", "u_reg_block.held_address*", "u_reg_block.held_wdata*"]
reason = "held from the request level's rise until the acknowledge, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_hold*"]
reason = "read data held in the clk domain until the request level falls, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_mapper.csr_rdata[28]", "u_mapper.csr_rdata[29]", "u_mapper.csr_rdata[30]", "u_mapper.csr_rdata[31]"]
to = ["u_reg_block.read_hold*"]
reason = "tied low inside the mapper, whose widest register field ends at bit 27, so its view gives these outputs no clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched by location after global placement"

# The ECO starts from revision 1's routed top of the same build and may change only
# the logic of the patch: ports, pins, their order, the outline, the clock tree and the
# placement of every unchanged cell stay as they were. The ECO swept no gate, and the
# check found no change among the filler cells, which are taken out and put back (an
# except of FILLER* matched nothing), so nothing is excepted.
[frozen]
start = "build/bev_fuser/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# bump feeds: 12 um pads on a 20 um pitch in six rows alternating VDD and VSS, each over
# two M9 straps of its supply
# written by flow/top/bumps.py 629.424
# The ECO's own bounds, written before it ran (runs/eco-round-even.rst, Goals).
# The patch (flow/round_even/insert.tcl) is estimated at 26 cells a channel for the
# tie detect and its AND in front of radar_data bit 0 (832 over 32 channels) and 7 for
# the ID bits in front of read_hold[1:0]: 839 cells. Timing repair on the ECO's own
# paths may add buffers; twice the estimate bounds both.
[[goal]]
figure = "cells_added"
max = 1678

# only new cells are placed by the legaliser; every unchanged cell keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins change: 26 new nets and 17 nets that gain a load (8 sum bits, 8
# held bits and the old bit 0) a channel, 1,376 over 32, and 15 at the ID, 1,391 in
# all. The router may move a neighbour's wire to make room; half as many again bounds
# those.
[[goal]]
figure = "nets_rerouted"
max = 2087

# Revision 1's top in release 1.2 (runs/release-1.2.rst): setup at SS +70.6 ps (func)
# and +696.9 ps (shift), hold at FF +8.3 ps in both modes. The ECO may cost at most 2%
# of the period (18.9 ps) of each; hold is also bounded by sign-off at 0. The same
# bound against revision 1 of the same build is the own check round-even-slack.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0517

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.6780

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0


[power]
sources.VDD = [["M9", 9.2, 4.50], ["M9", 9.2, 7.50], ["M9", 9.2, 10.50], ["M9", 9.2, 13.50], ["M9", 9.2, 16.50], ["M9", 19.2, 4.50], ["M9", 19.2, 7.50], ["M9", 19.2, 10.50], ["M9", 19.2, 13.50], ["M9", 19.2, 16.50], ["M9", 29.2, 4.50], ["M9", 29.2, 7.50], ["M9", 29.2, 10.50], ["M9", 29.2, 13.50], ["M9", 29.2, 16.50], ["M9", 39.2, 4.50], ["M9", 39.2, 7.50], ["M9", 39.2, 10.50], ["M9", 39.2, 13.50], ["M9", 39.2, 16.50], ["M9", 49.2, 4.50], ["M9", 49.2, 7.50], ["M9", 49.2, 10.50], ["M9", 49.2, 13.50], ["M9", 49.2, 16.50], ["M9", 59.2, 4.50], ["M9", 59.2, 7.50], ["M9", 59.2, 10.50], ["M9", 59.2, 13.50], ["M9", 59.2, 16.50], ["M9", 69.2, 4.50], ["M9", 69.2, 7.50], ["M9", 69.2, 10.50], ["M9", 69.2, 13.50], ["M9", 69.2, 16.50], ["M9", 79.2, 4.50], ["M9", 79.2, 7.50], ["M9", 79.2, 10.50], ["M9", 79.2, 13.50], ["M9", 79.2, 16.50], ["M9", 89.2, 4.50], ["M9", 89.2, 7.50], ["M9", 89.2, 10.50], ["M9", 89.2, 13.50], ["M9", 89.2, 16.50], ["M9", 99.2, 4.50], ["M9", 99.2, 7.50], ["M9", 99.2, 10.50], ["M9", 99.2, 13.50], ["M9", 99.2, 16.50], ["M9", 109.2, 4.50], ["M9", 109.2, 7.50], ["M9", 109.2, 10.50], ["M9", 109.2, 13.50], ["M9", 109.2, 16.50], ["M9", 119.2, 4.50], ["M9", 119.2, 7.50], ["M9", 119.2, 10.50], ["M9", 119.2, 13.50], ["M9", 119.2, 16.50], ["M9", 129.2, 4.50], ["M9", 129.2, 7.50], ["M9", 129.2, 10.50], ["M9", 129.2, 13.50], ["M9", 129.2, 16.50], ["M9", 139.2, 4.50], ["M9", 139.2, 7.50], ["M9", 139.2, 10.50], ["M9", 139.2, 13.50], ["M9", 139.2, 16.50], ["M9", 149.2, 4.50], ["M9", 149.2, 7.50], ["M9", 149.2, 10.50], ["M9", 149.2, 13.50], ["M9", 149.2, 16.50], ["M9", 159.2, 4.50], ["M9", 159.2, 7.50], ["M9", 159.2, 10.50], ["M9", 159.2, 13.50], ["M9", 159.2, 16.50], ["M9", 169.2, 4.50], ["M9", 169.2, 7.50], ["M9", 169.2, 10.50], ["M9", 169.2, 13.50], ["M9", 169.2, 16.50], ["M9", 179.2, 4.50], ["M9", 179.2, 7.50], ["M9", 179.2, 10.50], ["M9", 179.2, 13.50], ["M9", 179.2, 16.50], ["M9", 189.2, 4.50], ["M9", 189.2, 7.50], ["M9", 189.2, 10.50], ["M9", 189.2, 13.50], ["M9", 189.2, 16.50], ["M9", 199.2, 4.50], ["M9", 199.2, 7.50], ["M9", 199.2, 10.50], ["M9", 199.2, 13.50], ["M9", 199.2, 16.50], ["M9", 209.2, 4.50], ["M9", 209.2, 7.50], ["M9", 209.2, 10.50], ["M9", 209.2, 13.50], ["M9", 209.2, 16.50], ["M9", 219.2, 4.50], ["M9", 219.2, 7.50], ["M9", 219.2, 10.50], ["M9", 219.2, 13.50], ["M9", 219.2, 16.50], ["M9", 229.2, 4.50], ["M9", 229.2, 7.50], ["M9", 229.2, 10.50], ["M9", 229.2, 13.50], ["M9", 229.2, 16.50], ["M9", 239.2, 4.50], ["M9", 239.2, 7.50], ["M9", 239.2, 10.50], ["M9", 239.2, 13.50], ["M9", 239.2, 16.50], ["M9", 249.2, 4.50], ["M9", 249.2, 7.50], ["M9", 249.2, 10.50], ["M9", 249.2, 13.50], ["M9", 249.2, 16.50], ["M9", 259.2, 4.50], ["M9", 259.2, 7.50], ["M9", 259.2, 10.50], ["M9", 259.2, 13.50], ["M9", 259.2, 16.50], ["M9", 269.2, 4.50], ["M9", 269.2, 7.50], ["M9", 269.2, 10.50], ["M9", 269.2, 13.50], ["M9", 269.2, 16.50], ["M9", 279.2, 4.50], ["M9", 279.2, 7.50], ["M9", 279.2, 10.50], ["M9", 279.2, 13.50], ["M9", 279.2, 16.50], ["M9", 289.2, 4.50], ["M9", 289.2, 7.50], ["M9", 289.2, 10.50], ["M9", 289.2, 13.50], ["M9", 289.2, 16.50], ["M9", 299.2, 4.50], ["M9", 299.2, 7.50], ["M9", 299.2, 10.50], ["M9", 299.2, 13.50], ["M9", 299.2, 16.50], ["M9", 309.2, 4.50], ["M9", 309.2, 7.50], ["M9", 309.2, 10.50], ["M9", 309.2, 13.50], ["M9", 309.2, 16.50], ["M9", 319.2, 4.50], ["M9", 319.2, 7.50], ["M9", 319.2, 10.50], ["M9", 319.2, 13.50], ["M9", 319.2, 16.50], ["M9", 329.2, 4.50], ["M9", 329.2, 7.50], ["M9", 329.2, 10.50], ["M9", 329.2, 13.50], ["M9", 329.2, 16.50], ["M9", 339.2, 4.50], ["M9", 339.2, 7.50], ["M9", 339.2, 10.50], ["M9", 339.2, 13.50], ["M9", 339.2, 16.50], ["M9", 349.2, 4.50], ["M9", 349.2, 7.50], ["M9", 349.2, 10.50], ["M9", 349.2, 13.50], ["M9", 349.2, 16.50], ["M9", 359.2, 4.50], ["M9", 359.2, 7.50], ["M9", 359.2, 10.50], ["M9", 359.2, 13.50], ["M9", 359.2, 16.50], ["M9", 369.2, 4.50], ["M9", 369.2, 7.50], ["M9", 369.2, 10.50], ["M9", 369.2, 13.50], ["M9", 369.2, 16.50], ["M9", 379.2, 4.50], ["M9", 379.2, 7.50], ["M9", 379.2, 10.50], ["M9", 379.2, 13.50], ["M9", 379.2, 16.50], ["M9", 389.2, 4.50], ["M9", 389.2, 7.50], ["M9", 389.2, 10.50], ["M9", 389.2, 13.50], ["M9", 389.2, 16.50], ["M9", 399.2, 4.50], ["M9", 399.2, 7.50], ["M9", 399.2, 10.50], ["M9", 399.2, 13.50], ["M9", 399.2, 16.50], ["M9", 409.2, 4.50], ["M9", 409.2, 7.50], ["M9", 409.2, 10.50], ["M9", 409.2, 13.50], ["M9", 409.2, 16.50], ["M9", 419.2, 4.50], ["M9", 419.2, 7.50], ["M9", 419.2, 10.50], ["M9", 419.2, 13.50], ["M9", 419.2, 16.50], ["M9", 429.2, 4.50], ["M9", 429.2, 7.50], ["M9", 429.2, 10.50], ["M9", 429.2, 13.50], ["M9", 429.2, 16.50], ["M9", 439.2, 4.50], ["M9", 439.2, 7.50], ["M9", 439.2, 10.50], ["M9", 439.2, 13.50], ["M9", 439.2, 16.50], ["M9", 449.2, 4.50], ["M9", 449.2, 7.50], ["M9", 449.2, 10.50], ["M9", 449.2, 13.50], ["M9", 449.2, 16.50], ["M9", 459.2, 4.50], ["M9", 459.2, 7.50], ["M9", 459.2, 10.50], ["M9", 459.2, 13.50], ["M9", 459.2, 16.50], ["M9", 469.2, 4.50], ["M9", 469.2, 7.50], ["M9", 469.2, 10.50], ["M9", 469.2, 13.50], ["M9", 469.2, 16.50], ["M9", 479.2, 4.50], ["M9", 479.2, 7.50], ["M9", 479.2, 10.50], ["M9", 479.2, 13.50], ["M9", 479.2, 16.50], ["M9", 489.2, 4.50], ["M9", 489.2, 7.50], ["M9", 489.2, 10.50], ["M9", 489.2, 13.50], ["M9", 489.2, 16.50], ["M9", 499.2, 4.50], ["M9", 499.2, 7.50], ["M9", 499.2, 10.50], ["M9", 499.2, 13.50], ["M9", 499.2, 16.50], ["M9", 509.2, 4.50], ["M9", 509.2, 7.50], ["M9", 509.2, 10.50], ["M9", 509.2, 13.50], ["M9", 509.2, 16.50], ["M9", 519.2, 4.50], ["M9", 519.2, 7.50], ["M9", 519.2, 10.50], ["M9", 519.2, 13.50], ["M9", 519.2, 16.50], ["M9", 529.2, 4.50], ["M9", 529.2, 7.50], ["M9", 529.2, 10.50], ["M9", 529.2, 13.50], ["M9", 529.2, 16.50], ["M9", 539.2, 4.50], ["M9", 539.2, 7.50], ["M9", 539.2, 10.50], ["M9", 539.2, 13.50], ["M9", 539.2, 16.50], ["M9", 549.2, 4.50], ["M9", 549.2, 7.50], ["M9", 549.2, 10.50], ["M9", 549.2, 13.50], ["M9", 549.2, 16.50], ["M9", 559.2, 4.50], ["M9", 559.2, 7.50], ["M9", 559.2, 10.50], ["M9", 559.2, 13.50], ["M9", 559.2, 16.50], ["M9", 569.2, 4.50], ["M9", 569.2, 7.50], ["M9", 569.2, 10.50], ["M9", 569.2, 13.50], ["M9", 569.2, 16.50], ["M9", 579.2, 4.50], ["M9", 579.2, 7.50], ["M9", 579.2, 10.50], ["M9", 579.2, 13.50], ["M9", 579.2, 16.50], ["M9", 589.2, 4.50], ["M9", 589.2, 7.50], ["M9", 589.2, 10.50], ["M9", 589.2, 13.50], ["M9", 589.2, 16.50], ["M9", 599.2, 4.50], ["M9", 599.2, 7.50], ["M9", 599.2, 10.50], ["M9", 599.2, 13.50], ["M9", 599.2, 16.50], ["M9", 609.2, 4.50], ["M9", 609.2, 7.50], ["M9", 609.2, 10.50], ["M9", 609.2, 13.50], ["M9", 609.2, 16.50], ["M9", 619.2, 4.50], ["M9", 619.2, 7.50], ["M9", 619.2, 10.50], ["M9", 619.2, 13.50], ["M9", 619.2, 16.50], ["M9", 9.2, 46.50], ["M9", 9.2, 49.50], ["M9", 9.2, 52.50], ["M9", 9.2, 55.50], ["M9", 9.2, 58.50], ["M9", 19.2, 46.50], ["M9", 19.2, 49.50], ["M9", 19.2, 52.50], ["M9", 19.2, 55.50], ["M9", 19.2, 58.50], ["M9", 29.2, 46.50], ["M9", 29.2, 49.50], ["M9", 29.2, 52.50], ["M9", 29.2, 55.50], ["M9", 29.2, 58.50], ["M9", 39.2, 46.50], ["M9", 39.2, 49.50], ["M9", 39.2, 52.50], ["M9", 39.2, 55.50], ["M9", 39.2, 58.50], ["M9", 49.2, 46.50], ["M9", 49.2, 49.50], ["M9", 49.2, 52.50], ["M9", 49.2, 55.50], ["M9", 49.2, 58.50], ["M9", 59.2, 46.50], ["M9", 59.2, 49.50], ["M9", 59.2, 52.50], ["M9", 59.2, 55.50], ["M9", 59.2, 58.50], ["M9", 69.2, 46.50], ["M9", 69.2, 49.50], ["M9", 69.2, 52.50], ["M9", 69.2, 55.50], ["M9", 69.2, 58.50], ["M9", 79.2, 46.50], ["M9", 79.2, 49.50], ["M9", 79.2, 52.50], ["M9", 79.2, 55.50], ["M9", 79.2, 58.50], ["M9", 89.2, 46.50], ["M9", 89.2, 49.50], ["M9", 89.2, 52.50], ["M9", 89.2, 55.50], ["M9", 89.2, 58.50], ["M9", 99.2, 46.50], ["M9", 99.2, 49.50], ["M9", 99.2, 52.50], ["M9", 99.2, 55.50], ["M9", 99.2, 58.50], ["M9", 109.2, 46.50], ["M9", 109.2, 49.50], ["M9", 109.2, 52.50], ["M9", 109.2, 55.50], ["M9", 109.2, 58.50], ["M9", 119.2, 46.50], ["M9", 119.2, 49.50], ["M9", 119.2, 52.50], ["M9", 119.2, 55.50], ["M9", 119.2, 58.50], ["M9", 129.2, 46.50], ["M9", 129.2, 49.50], ["M9", 129.2, 52.50], ["M9", 129.2, 55.50], ["M9", 129.2, 58.50], ["M9", 139.2, 46.50], ["M9", 139.2, 49.50], ["M9", 139.2, 52.50], ["M9", 139.2, 55.50], ["M9", 139.2, 58.50], ["M9", 149.2, 46.50], ["M9", 149.2, 49.50], ["M9", 149.2, 52.50], ["M9", 149.2, 55.50], ["M9", 149.2, 58.50], ["M9", 159.2, 46.50], ["M9", 159.2, 49.50], ["M9", 159.2, 52.50], ["M9", 159.2, 55.50], ["M9", 159.2, 58.50], ["M9", 169.2, 46.50], ["M9", 169.2, 49.50], ["M9", 169.2, 52.50], ["M9", 169.2, 55.50], ["M9", 169.2, 58.50], ["M9", 179.2, 46.50], ["M9", 179.2, 49.50], ["M9", 179.2, 52.50], ["M9", 179.2, 55.50], ["M9", 179.2, 58.50], ["M9", 189.2, 46.50], ["M9", 189.2, 49.50], ["M9", 189.2, 52.50], ["M9", 189.2, 55.50], ["M9", 189.2, 58.50], ["M9", 199.2, 46.50], ["M9", 199.2, 49.50], ["M9", 199.2, 52.50], ["M9", 199.2, 55.50], ["M9", 199.2, 58.50], ["M9", 209.2, 46.50], ["M9", 209.2, 49.50], ["M9", 209.2, 52.50], ["M9", 209.2, 55.50], ["M9", 209.2, 58.50], ["M9", 219.2, 46.50], ["M9", 219.2, 49.50], ["M9", 219.2, 52.50], ["M9", 219.2, 55.50], ["M9", 219.2, 58.50], ["M9", 229.2, 46.50], ["M9", 229.2, 49.50], ["M9", 229.2, 52.50], ["M9", 229.2, 55.50], ["M9", 229.2, 58.50], ["M9", 239.2, 46.50], ["M9", 239.2, 49.50], ["M9", 239.2, 52.50], ["M9", 239.2, 55.50], ["M9", 239.2, 58.50], ["M9", 249.2, 46.50], ["M9", 249.2, 49.50], ["M9", 249.2, 52.50], ["M9", 249.2, 55.50], ["M9", 249.2, 58.50], ["M9", 259.2, 46.50], ["M9", 259.2, 49.50], ["M9", 259.2, 52.50], ["M9", 259.2, 55.50], ["M9", 259.2, 58.50], ["M9", 269.2, 46.50], ["M9", 269.2, 49.50], ["M9", 269.2, 52.50], ["M9", 269.2, 55.50], ["M9", 269.2, 58.50], ["M9", 279.2, 46.50], ["M9", 279.2, 49.50], ["M9", 279.2, 52.50], ["M9", 279.2, 55.50], ["M9", 279.2, 58.50], ["M9", 289.2, 46.50], ["M9", 289.2, 49.50], ["M9", 289.2, 52.50], ["M9", 289.2, 55.50], ["M9", 289.2, 58.50], ["M9", 299.2, 46.50], ["M9", 299.2, 49.50], ["M9", 299.2, 52.50], ["M9", 299.2, 55.50], ["M9", 299.2, 58.50], ["M9", 309.2, 46.50], ["M9", 309.2, 49.50], ["M9", 309.2, 52.50], ["M9", 309.2, 55.50], ["M9", 309.2, 58.50], ["M9", 319.2, 46.50], ["M9", 319.2, 49.50], ["M9", 319.2, 52.50], ["M9", 319.2, 55.50], ["M9", 319.2, 58.50], ["M9", 329.2, 46.50], ["M9", 329.2, 49.50], ["M9", 329.2, 52.50], ["M9", 329.2, 55.50], ["M9", 329.2, 58.50], ["M9", 339.2, 46.50], ["M9", 339.2, 49.50], ["M9", 339.2, 52.50], ["M9", 339.2, 55.50], ["M9", 339.2, 58.50], ["M9", 349.2, 46.50], ["M9", 349.2, 49.50], ["M9", 349.2, 52.50], ["M9", 349.2, 55.50], ["M9", 349.2, 58.50], ["M9", 359.2, 46.50], ["M9", 359.2, 49.50], ["M9", 359.2, 52.50], ["M9", 359.2, 55.50], ["M9", 359.2, 58.50], ["M9", 369.2, 46.50], ["M9", 369.2, 49.50], ["M9", 369.2, 52.50], ["M9", 369.2, 55.50], ["M9", 369.2, 58.50], ["M9", 379.2, 46.50], ["M9", 379.2, 49.50], ["M9", 379.2, 52.50], ["M9", 379.2, 55.50], ["M9", 379.2, 58.50], ["M9", 389.2, 46.50], ["M9", 389.2, 49.50], ["M9", 389.2, 52.50], ["M9", 389.2, 55.50], ["M9", 389.2, 58.50], ["M9", 399.2, 46.50], ["M9", 399.2, 49.50], ["M9", 399.2, 52.50], ["M9", 399.2, 55.50], ["M9", 399.2, 58.50], ["M9", 409.2, 46.50], ["M9", 409.2, 49.50], ["M9", 409.2, 52.50], ["M9", 409.2, 55.50], ["M9", 409.2, 58.50], ["M9", 419.2, 46.50], ["M9", 419.2, 49.50], ["M9", 419.2, 52.50], ["M9", 419.2, 55.50], ["M9", 419.2, 58.50], ["M9", 429.2, 46.50], ["M9", 429.2, 49.50], ["M9", 429.2, 52.50], ["M9", 429.2, 55.50], ["M9", 429.2, 58.50], ["M9", 439.2, 46.50], ["M9", 439.2, 49.50], ["M9", 439.2, 52.50], ["M9", 439.2, 55.50], ["M9", 439.2, 58.50], ["M9", 449.2, 46.50], ["M9", 449.2, 49.50], ["M9", 449.2, 52.50], ["M9", 449.2, 55.50], ["M9", 449.2, 58.50], ["M9", 459.2, 46.50], ["M9", 459.2, 49.50], ["M9", 459.2, 52.50], ["M9", 459.2, 55.50], ["M9", 459.2, 58.50], ["M9", 469.2, 46.50], ["M9", 469.2, 49.50], ["M9", 469.2, 52.50], ["M9", 469.2, 55.50], ["M9", 469.2, 58.50], ["M9", 479.2, 46.50], ["M9", 479.2, 49.50], ["M9", 479.2, 52.50], ["M9", 479.2, 55.50], ["M9", 479.2, 58.50], ["M9", 489.2, 46.50], ["M9", 489.2, 49.50], ["M9", 489.2, 52.50], ["M9", 489.2, 55.50], ["M9", 489.2, 58.50], ["M9", 499.2, 46.50], ["M9", 499.2, 49.50], ["M9", 499.2, 52.50], ["M9", 499.2, 55.50], ["M9", 499.2, 58.50], ["M9", 509.2, 46.50], ["M9", 509.2, 49.50], ["M9", 509.2, 52.50], ["M9", 509.2, 55.50], ["M9", 509.2, 58.50], ["M9", 519.2, 46.50], ["M9", 519.2, 49.50], ["M9", 519.2, 52.50], ["M9", 519.2, 55.50], ["M9", 519.2, 58.50], ["M9", 529.2, 46.50], ["M9", 529.2, 49.50], ["M9", 529.2, 52.50], ["M9", 529.2, 55.50], ["M9", 529.2, 58.50], ["M9", 539.2, 46.50], ["M9", 539.2, 49.50], ["M9", 539.2, 52.50], ["M9", 539.2, 55.50], ["M9", 539.2, 58.50], ["M9", 549.2, 46.50], ["M9", 549.2, 49.50], ["M9", 549.2, 52.50], ["M9", 549.2, 55.50], ["M9", 549.2, 58.50], ["M9", 559.2, 46.50], ["M9", 559.2, 49.50], ["M9", 559.2, 52.50], ["M9", 559.2, 55.50], ["M9", 559.2, 58.50], ["M9", 569.2, 46.50], ["M9", 569.2, 49.50], ["M9", 569.2, 52.50], ["M9", 569.2, 55.50], ["M9", 569.2, 58.50], ["M9", 579.2, 46.50], ["M9", 579.2, 49.50], ["M9", 579.2, 52.50], ["M9", 579.2, 55.50], ["M9", 579.2, 58.50], ["M9", 589.2, 46.50], ["M9", 589.2, 49.50], ["M9", 589.2, 52.50], ["M9", 589.2, 55.50], ["M9", 589.2, 58.50], ["M9", 599.2, 46.50], ["M9", 599.2, 49.50], ["M9", 599.2, 52.50], ["M9", 599.2, 55.50], ["M9", 599.2, 58.50], ["M9", 609.2, 46.50], ["M9", 609.2, 49.50], ["M9", 609.2, 52.50], ["M9", 609.2, 55.50], ["M9", 609.2, 58.50], ["M9", 619.2, 46.50], ["M9", 619.2, 49.50], ["M9", 619.2, 52.50], ["M9", 619.2, 55.50], ["M9", 619.2, 58.50], ["M9", 9.2, 88.50], ["M9", 9.2, 91.50], ["M9", 9.2, 94.50], ["M9", 9.2, 97.50], ["M9", 9.2, 100.50], ["M9", 19.2, 88.50], ["M9", 19.2, 91.50], ["M9", 19.2, 94.50], ["M9", 19.2, 97.50], ["M9", 19.2, 100.50], ["M9", 29.2, 88.50], ["M9", 29.2, 91.50], ["M9", 29.2, 94.50], ["M9", 29.2, 97.50], ["M9", 29.2, 100.50], ["M9", 39.2, 88.50], ["M9", 39.2, 91.50], ["M9", 39.2, 94.50], ["M9", 39.2, 97.50], ["M9", 39.2, 100.50], ["M9", 49.2, 88.50], ["M9", 49.2, 91.50], ["M9", 49.2, 94.50], ["M9", 49.2, 97.50], ["M9", 49.2, 100.50], ["M9", 59.2, 88.50], ["M9", 59.2, 91.50], ["M9", 59.2, 94.50], ["M9", 59.2, 97.50], ["M9", 59.2, 100.50], ["M9", 69.2, 88.50], ["M9", 69.2, 91.50], ["M9", 69.2, 94.50], ["M9", 69.2, 97.50], ["M9", 69.2, 100.50], ["M9", 79.2, 88.50], ["M9", 79.2, 91.50], ["M9", 79.2, 94.50], ["M9", 79.2, 97.50], ["M9", 79.2, 100.50], ["M9", 89.2, 88.50], ["M9", 89.2, 91.50], ["M9", 89.2, 94.50], ["M9", 89.2, 97.50], ["M9", 89.2, 100.50], ["M9", 99.2, 88.50], ["M9", 99.2, 91.50], ["M9", 99.2, 94.50], ["M9", 99.2, 97.50], ["M9", 99.2, 100.50], ["M9", 109.2, 88.50], ["M9", 109.2, 91.50], ["M9", 109.2, 94.50], ["M9", 109.2, 97.50], ["M9", 109.2, 100.50], ["M9", 119.2, 88.50], ["M9", 119.2, 91.50], ["M9", 119.2, 94.50], ["M9", 119.2, 97.50], ["M9", 119.2, 100.50], ["M9", 129.2, 88.50], ["M9", 129.2, 91.50], ["M9", 129.2, 94.50], ["M9", 129.2, 97.50], ["M9", 129.2, 100.50], ["M9", 139.2, 88.50], ["M9", 139.2, 91.50], ["M9", 139.2, 94.50], ["M9", 139.2, 97.50], ["M9", 139.2, 100.50], ["M9", 149.2, 88.50], ["M9", 149.2, 91.50], ["M9", 149.2, 94.50], ["M9", 149.2, 97.50], ["M9", 149.2, 100.50], ["M9", 159.2, 88.50], ["M9", 159.2, 91.50], ["M9", 159.2, 94.50], ["M9", 159.2, 97.50], ["M9", 159.2, 100.50], ["M9", 169.2, 88.50], ["M9", 169.2, 91.50], ["M9", 169.2, 94.50], ["M9", 169.2, 97.50], ["M9", 169.2, 100.50], ["M9", 179.2, 88.50], ["M9", 179.2, 91.50], ["M9", 179.2, 94.50], ["M9", 179.2, 97.50], ["M9", 179.2, 100.50], ["M9", 189.2, 88.50], ["M9", 189.2, 91.50], ["M9", 189.2, 94.50], ["M9", 189.2, 97.50], ["M9", 189.2, 100.50], ["M9", 199.2, 88.50], ["M9", 199.2, 91.50], ["M9", 199.2, 94.50], ["M9", 199.2, 97.50], ["M9", 199.2, 100.50], ["M9", 209.2, 88.50], ["M9", 209.2, 91.50], ["M9", 209.2, 94.50], ["M9", 209.2, 97.50], ["M9", 209.2, 100.50], ["M9", 219.2, 88.50], ["M9", 219.2, 91.50], ["M9", 219.2, 94.50], ["M9", 219.2, 97.50], ["M9", 219.2, 100.50], ["M9", 229.2, 88.50], ["M9", 229.2, 91.50], ["M9", 229.2, 94.50], ["M9", 229.2, 97.50], ["M9", 229.2, 100.50], ["M9", 239.2, 88.50], ["M9", 239.2, 91.50], ["M9", 239.2, 94.50], ["M9", 239.2, 97.50], ["M9", 239.2, 100.50], ["M9", 249.2, 88.50], ["M9", 249.2, 91.50], ["M9", 249.2, 94.50], ["M9", 249.2, 97.50], ["M9", 249.2, 100.50], ["M9", 259.2, 88.50], ["M9", 259.2, 91.50], ["M9", 259.2, 94.50], ["M9", 259.2, 97.50], ["M9", 259.2, 100.50], ["M9", 269.2, 88.50], ["M9", 269.2, 91.50], ["M9", 269.2, 94.50], ["M9", 269.2, 97.50], ["M9", 269.2, 100.50], ["M9", 279.2, 88.50], ["M9", 279.2, 91.50], ["M9", 279.2, 94.50], ["M9", 279.2, 97.50], ["M9", 279.2, 100.50], ["M9", 289.2, 88.50], ["M9", 289.2, 91.50], ["M9", 289.2, 94.50], ["M9", 289.2, 97.50], ["M9", 289.2, 100.50], ["M9", 299.2, 88.50], ["M9", 299.2, 91.50], ["M9", 299.2, 94.50], ["M9", 299.2, 97.50], ["M9", 299.2, 100.50], ["M9", 309.2, 88.50], ["M9", 309.2, 91.50], ["M9", 309.2, 94.50], ["M9", 309.2, 97.50], ["M9", 309.2, 100.50], ["M9", 319.2, 88.50], ["M9", 319.2, 91.50], ["M9", 319.2, 94.50], ["M9", 319.2, 97.50], ["M9", 319.2, 100.50], ["M9", 329.2, 88.50], ["M9", 329.2, 91.50], ["M9", 329.2, 94.50], ["M9", 329.2, 97.50], ["M9", 329.2, 100.50], ["M9", 339.2, 88.50], ["M9", 339.2, 91.50], ["M9", 339.2, 94.50], ["M9", 339.2, 97.50], ["M9", 339.2, 100.50], ["M9", 349.2, 88.50], ["M9", 349.2, 91.50], ["M9", 349.2, 94.50], ["M9", 349.2, 97.50], ["M9", 349.2, 100.50], ["M9", 359.2, 88.50], ["M9", 359.2, 91.50], ["M9", 359.2, 94.50], ["M9", 359.2, 97.50], ["M9", 359.2, 100.50], ["M9", 369.2, 88.50], ["M9", 369.2, 91.50], ["M9", 369.2, 94.50], ["M9", 369.2, 97.50], ["M9", 369.2, 100.50], ["M9", 379.2, 88.50], ["M9", 379.2, 91.50], ["M9", 379.2, 94.50], ["M9", 379.2, 97.50], ["M9", 379.2, 100.50], ["M9", 389.2, 88.50], ["M9", 389.2, 91.50], ["M9", 389.2, 94.50], ["M9", 389.2, 97.50], ["M9", 389.2, 100.50], ["M9", 399.2, 88.50], ["M9", 399.2, 91.50], ["M9", 399.2, 94.50], ["M9", 399.2, 97.50], ["M9", 399.2, 100.50], ["M9", 409.2, 88.50], ["M9", 409.2, 91.50], ["M9", 409.2, 94.50], ["M9", 409.2, 97.50], ["M9", 409.2, 100.50], ["M9", 419.2, 88.50], ["M9", 419.2, 91.50], ["M9", 419.2, 94.50], ["M9", 419.2, 97.50], ["M9", 419.2, 100.50], ["M9", 429.2, 88.50], ["M9", 429.2, 91.50], ["M9", 429.2, 94.50], ["M9", 429.2, 97.50], ["M9", 429.2, 100.50], ["M9", 439.2, 88.50], ["M9", 439.2, 91.50], ["M9", 439.2, 94.50], ["M9", 439.2, 97.50], ["M9", 439.2, 100.50], ["M9", 449.2, 88.50], ["M9", 449.2, 91.50], ["M9", 449.2, 94.50], ["M9", 449.2, 97.50], ["M9", 449.2, 100.50], ["M9", 459.2, 88.50], ["M9", 459.2, 91.50], ["M9", 459.2, 94.50], ["M9", 459.2, 97.50], ["M9", 459.2, 100.50], ["M9", 469.2, 88.50], ["M9", 469.2, 91.50], ["M9", 469.2, 94.50], ["M9", 469.2, 97.50], ["M9", 469.2, 100.50], ["M9", 479.2, 88.50], ["M9", 479.2, 91.50], ["M9", 479.2, 94.50], ["M9", 479.2, 97.50], ["M9", 479.2, 100.50], ["M9", 489.2, 88.50], ["M9", 489.2, 91.50], ["M9", 489.2, 94.50], ["M9", 489.2, 97.50], ["M9", 489.2, 100.50], ["M9", 499.2, 88.50], ["M9", 499.2, 91.50], ["M9", 499.2, 94.50], ["M9", 499.2, 97.50], ["M9", 499.2, 100.50], ["M9", 509.2, 88.50], ["M9", 509.2, 91.50], ["M9", 509.2, 94.50], ["M9", 509.2, 97.50], ["M9", 509.2, 100.50], ["M9", 519.2, 88.50], ["M9", 519.2, 91.50], ["M9", 519.2, 94.50], ["M9", 519.2, 97.50], ["M9", 519.2, 100.50], ["M9", 529.2, 88.50], ["M9", 529.2, 91.50], ["M9", 529.2, 94.50], ["M9", 529.2, 97.50], ["M9", 529.2, 100.50], ["M9", 539.2, 88.50], ["M9", 539.2, 91.50], ["M9", 539.2, 94.50], ["M9", 539.2, 97.50], ["M9", 539.2, 100.50], ["M9", 549.2, 88.50], ["M9", 549.2, 91.50], ["M9", 549.2, 94.50], ["M9", 549.2, 97.50], ["M9", 549.2, 100.50], ["M9", 559.2, 88.50], ["M9", 559.2, 91.50], ["M9", 559.2, 94.50], ["M9", 559.2, 97.50], ["M9", 559.2, 100.50], ["M9", 569.2, 88.50], ["M9", 569.2, 91.50], ["M9", 569.2, 94.50], ["M9", 569.2, 97.50], ["M9", 569.2, 100.50], ["M9", 579.2, 88.50], ["M9", 579.2, 91.50], ["M9", 579.2, 94.50], ["M9", 579.2, 97.50], ["M9", 579.2, 100.50], ["M9", 589.2, 88.50], ["M9", 589.2, 91.50], ["M9", 589.2, 94.50], ["M9", 589.2, 97.50], ["M9", 589.2, 100.50], ["M9", 599.2, 88.50], ["M9", 599.2, 91.50], ["M9", 599.2, 94.50], ["M9", 599.2, 97.50], ["M9", 599.2, 100.50], ["M9", 609.2, 88.50], ["M9", 609.2, 91.50], ["M9", 609.2, 94.50], ["M9", 609.2, 97.50], ["M9", 609.2, 100.50], ["M9", 619.2, 88.50], ["M9", 619.2, 91.50], ["M9", 619.2, 94.50], ["M9", 619.2, 97.50], ["M9", 619.2, 100.50]]
sources.VSS = [["M9", 14.2, 25.50], ["M9", 14.2, 28.50], ["M9", 14.2, 31.50], ["M9", 14.2, 34.50], ["M9", 14.2, 37.50], ["M9", 24.2, 25.50], ["M9", 24.2, 28.50], ["M9", 24.2, 31.50], ["M9", 24.2, 34.50], ["M9", 24.2, 37.50], ["M9", 34.2, 25.50], ["M9", 34.2, 28.50], ["M9", 34.2, 31.50], ["M9", 34.2, 34.50], ["M9", 34.2, 37.50], ["M9", 44.2, 25.50], ["M9", 44.2, 28.50], ["M9", 44.2, 31.50], ["M9", 44.2, 34.50], ["M9", 44.2, 37.50], ["M9", 54.2, 25.50], ["M9", 54.2, 28.50], ["M9", 54.2, 31.50], ["M9", 54.2, 34.50], ["M9", 54.2, 37.50], ["M9", 64.2, 25.50], ["M9", 64.2, 28.50], ["M9", 64.2, 31.50], ["M9", 64.2, 34.50], ["M9", 64.2, 37.50], ["M9", 74.2, 25.50], ["M9", 74.2, 28.50], ["M9", 74.2, 31.50], ["M9", 74.2, 34.50], ["M9", 74.2, 37.50], ["M9", 84.2, 25.50], ["M9", 84.2, 28.50], ["M9", 84.2, 31.50], ["M9", 84.2, 34.50], ["M9", 84.2, 37.50], ["M9", 94.2, 25.50], ["M9", 94.2, 28.50], ["M9", 94.2, 31.50], ["M9", 94.2, 34.50], ["M9", 94.2, 37.50], ["M9", 104.2, 25.50], ["M9", 104.2, 28.50], ["M9", 104.2, 31.50], ["M9", 104.2, 34.50], ["M9", 104.2, 37.50], ["M9", 114.2, 25.50], ["M9", 114.2, 28.50], ["M9", 114.2, 31.50], ["M9", 114.2, 34.50], ["M9", 114.2, 37.50], ["M9", 124.2, 25.50], ["M9", 124.2, 28.50], ["M9", 124.2, 31.50], ["M9", 124.2, 34.50], ["M9", 124.2, 37.50], ["M9", 134.2, 25.50], ["M9", 134.2, 28.50], ["M9", 134.2, 31.50], ["M9", 134.2, 34.50], ["M9", 134.2, 37.50], ["M9", 144.2, 25.50], ["M9", 144.2, 28.50], ["M9", 144.2, 31.50], ["M9", 144.2, 34.50], ["M9", 144.2, 37.50], ["M9", 154.2, 25.50], ["M9", 154.2, 28.50], ["M9", 154.2, 31.50], ["M9", 154.2, 34.50], ["M9", 154.2, 37.50], ["M9", 164.2, 25.50], ["M9", 164.2, 28.50], ["M9", 164.2, 31.50], ["M9", 164.2, 34.50], ["M9", 164.2, 37.50], ["M9", 174.2, 25.50], ["M9", 174.2, 28.50], ["M9", 174.2, 31.50], ["M9", 174.2, 34.50], ["M9", 174.2, 37.50], ["M9", 184.2, 25.50], ["M9", 184.2, 28.50], ["M9", 184.2, 31.50], ["M9", 184.2, 34.50], ["M9", 184.2, 37.50], ["M9", 194.2, 25.50], ["M9", 194.2, 28.50], ["M9", 194.2, 31.50], ["M9", 194.2, 34.50], ["M9", 194.2, 37.50], ["M9", 204.2, 25.50], ["M9", 204.2, 28.50], ["M9", 204.2, 31.50], ["M9", 204.2, 34.50], ["M9", 204.2, 37.50], ["M9", 214.2, 25.50], ["M9", 214.2, 28.50], ["M9", 214.2, 31.50], ["M9", 214.2, 34.50], ["M9", 214.2, 37.50], ["M9", 224.2, 25.50], ["M9", 224.2, 28.50], ["M9", 224.2, 31.50], ["M9", 224.2, 34.50], ["M9", 224.2, 37.50], ["M9", 234.2, 25.50], ["M9", 234.2, 28.50], ["M9", 234.2, 31.50], ["M9", 234.2, 34.50], ["M9", 234.2, 37.50], ["M9", 244.2, 25.50], ["M9", 244.2, 28.50], ["M9", 244.2, 31.50], ["M9", 244.2, 34.50], ["M9", 244.2, 37.50], ["M9", 254.2, 25.50], ["M9", 254.2, 28.50], ["M9", 254.2, 31.50], ["M9", 254.2, 34.50], ["M9", 254.2, 37.50], ["M9", 264.2, 25.50], ["M9", 264.2, 28.50], ["M9", 264.2, 31.50], ["M9", 264.2, 34.50], ["M9", 264.2, 37.50], ["M9", 274.2, 25.50], ["M9", 274.2, 28.50], ["M9", 274.2, 31.50], ["M9", 274.2, 34.50], ["M9", 274.2, 37.50], ["M9", 284.2, 25.50], ["M9", 284.2, 28.50], ["M9", 284.2, 31.50], ["M9", 284.2, 34.50], ["M9", 284.2, 37.50], ["M9", 294.2, 25.50], ["M9", 294.2, 28.50], ["M9", 294.2, 31.50], ["M9", 294.2, 34.50], ["M9", 294.2, 37.50], ["M9", 304.2, 25.50], ["M9", 304.2, 28.50], ["M9", 304.2, 31.50], ["M9", 304.2, 34.50], ["M9", 304.2, 37.50], ["M9", 314.2, 25.50], ["M9", 314.2, 28.50], ["M9", 314.2, 31.50], ["M9", 314.2, 34.50], ["M9", 314.2, 37.50], ["M9", 324.2, 25.50], ["M9", 324.2, 28.50], ["M9", 324.2, 31.50], ["M9", 324.2, 34.50], ["M9", 324.2, 37.50], ["M9", 334.2, 25.50], ["M9", 334.2, 28.50], ["M9", 334.2, 31.50], ["M9", 334.2, 34.50], ["M9", 334.2, 37.50], ["M9", 344.2, 25.50], ["M9", 344.2, 28.50], ["M9", 344.2, 31.50], ["M9", 344.2, 34.50], ["M9", 344.2, 37.50], ["M9", 354.2, 25.50], ["M9", 354.2, 28.50], ["M9", 354.2, 31.50], ["M9", 354.2, 34.50], ["M9", 354.2, 37.50], ["M9", 364.2, 25.50], ["M9", 364.2, 28.50], ["M9", 364.2, 31.50], ["M9", 364.2, 34.50], ["M9", 364.2, 37.50], ["M9", 374.2, 25.50], ["M9", 374.2, 28.50], ["M9", 374.2, 31.50], ["M9", 374.2, 34.50], ["M9", 374.2, 37.50], ["M9", 384.2, 25.50], ["M9", 384.2, 28.50], ["M9", 384.2, 31.50], ["M9", 384.2, 34.50], ["M9", 384.2, 37.50], ["M9", 394.2, 25.50], ["M9", 394.2, 28.50], ["M9", 394.2, 31.50], ["M9", 394.2, 34.50], ["M9", 394.2, 37.50], ["M9", 404.2, 25.50], ["M9", 404.2, 28.50], ["M9", 404.2, 31.50], ["M9", 404.2, 34.50], ["M9", 404.2, 37.50], ["M9", 414.2, 25.50], ["M9", 414.2, 28.50], ["M9", 414.2, 31.50], ["M9", 414.2, 34.50], ["M9", 414.2, 37.50], ["M9", 424.2, 25.50], ["M9", 424.2, 28.50], ["M9", 424.2, 31.50], ["M9", 424.2, 34.50], ["M9", 424.2, 37.50], ["M9", 434.2, 25.50], ["M9", 434.2, 28.50], ["M9", 434.2, 31.50], ["M9", 434.2, 34.50], ["M9", 434.2, 37.50], ["M9", 444.2, 25.50], ["M9", 444.2, 28.50], ["M9", 444.2, 31.50], ["M9", 444.2, 34.50], ["M9", 444.2, 37.50], ["M9", 454.2, 25.50], ["M9", 454.2, 28.50], ["M9", 454.2, 31.50], ["M9", 454.2, 34.50], ["M9", 454.2, 37.50], ["M9", 464.2, 25.50], ["M9", 464.2, 28.50], ["M9", 464.2, 31.50], ["M9", 464.2, 34.50], ["M9", 464.2, 37.50], ["M9", 474.2, 25.50], ["M9", 474.2, 28.50], ["M9", 474.2, 31.50], ["M9", 474.2, 34.50], ["M9", 474.2, 37.50], ["M9", 484.2, 25.50], ["M9", 484.2, 28.50], ["M9", 484.2, 31.50], ["M9", 484.2, 34.50], ["M9", 484.2, 37.50], ["M9", 494.2, 25.50], ["M9", 494.2, 28.50], ["M9", 494.2, 31.50], ["M9", 494.2, 34.50], ["M9", 494.2, 37.50], ["M9", 504.2, 25.50], ["M9", 504.2, 28.50], ["M9", 504.2, 31.50], ["M9", 504.2, 34.50], ["M9", 504.2, 37.50], ["M9", 514.2, 25.50], ["M9", 514.2, 28.50], ["M9", 514.2, 31.50], ["M9", 514.2, 34.50], ["M9", 514.2, 37.50], ["M9", 524.2, 25.50], ["M9", 524.2, 28.50], ["M9", 524.2, 31.50], ["M9", 524.2, 34.50], ["M9", 524.2, 37.50], ["M9", 534.2, 25.50], ["M9", 534.2, 28.50], ["M9", 534.2, 31.50], ["M9", 534.2, 34.50], ["M9", 534.2, 37.50], ["M9", 544.2, 25.50], ["M9", 544.2, 28.50], ["M9", 544.2, 31.50], ["M9", 544.2, 34.50], ["M9", 544.2, 37.50], ["M9", 554.2, 25.50], ["M9", 554.2, 28.50], ["M9", 554.2, 31.50], ["M9", 554.2, 34.50], ["M9", 554.2, 37.50], ["M9", 564.2, 25.50], ["M9", 564.2, 28.50], ["M9", 564.2, 31.50], ["M9", 564.2, 34.50], ["M9", 564.2, 37.50], ["M9", 574.2, 25.50], ["M9", 574.2, 28.50], ["M9", 574.2, 31.50], ["M9", 574.2, 34.50], ["M9", 574.2, 37.50], ["M9", 584.2, 25.50], ["M9", 584.2, 28.50], ["M9", 584.2, 31.50], ["M9", 584.2, 34.50], ["M9", 584.2, 37.50], ["M9", 594.2, 25.50], ["M9", 594.2, 28.50], ["M9", 594.2, 31.50], ["M9", 594.2, 34.50], ["M9", 594.2, 37.50], ["M9", 604.2, 25.50], ["M9", 604.2, 28.50], ["M9", 604.2, 31.50], ["M9", 604.2, 34.50], ["M9", 604.2, 37.50], ["M9", 614.2, 25.50], ["M9", 614.2, 28.50], ["M9", 614.2, 31.50], ["M9", 614.2, 34.50], ["M9", 614.2, 37.50], ["M9", 624.2, 25.50], ["M9", 624.2, 28.50], ["M9", 624.2, 31.50], ["M9", 624.2, 34.50], ["M9", 624.2, 37.50], ["M9", 14.2, 67.50], ["M9", 14.2, 70.50], ["M9", 14.2, 73.50], ["M9", 14.2, 76.50], ["M9", 14.2, 79.50], ["M9", 24.2, 67.50], ["M9", 24.2, 70.50], ["M9", 24.2, 73.50], ["M9", 24.2, 76.50], ["M9", 24.2, 79.50], ["M9", 34.2, 67.50], ["M9", 34.2, 70.50], ["M9", 34.2, 73.50], ["M9", 34.2, 76.50], ["M9", 34.2, 79.50], ["M9", 44.2, 67.50], ["M9", 44.2, 70.50], ["M9", 44.2, 73.50], ["M9", 44.2, 76.50], ["M9", 44.2, 79.50], ["M9", 54.2, 67.50], ["M9", 54.2, 70.50], ["M9", 54.2, 73.50], ["M9", 54.2, 76.50], ["M9", 54.2, 79.50], ["M9", 64.2, 67.50], ["M9", 64.2, 70.50], ["M9", 64.2, 73.50], ["M9", 64.2, 76.50], ["M9", 64.2, 79.50], ["M9", 74.2, 67.50], ["M9", 74.2, 70.50], ["M9", 74.2, 73.50], ["M9", 74.2, 76.50], ["M9", 74.2, 79.50], ["M9", 84.2, 67.50], ["M9", 84.2, 70.50], ["M9", 84.2, 73.50], ["M9", 84.2, 76.50], ["M9", 84.2, 79.50], ["M9", 94.2, 67.50], ["M9", 94.2, 70.50], ["M9", 94.2, 73.50], ["M9", 94.2, 76.50], ["M9", 94.2, 79.50], ["M9", 104.2, 67.50], ["M9", 104.2, 70.50], ["M9", 104.2, 73.50], ["M9", 104.2, 76.50], ["M9", 104.2, 79.50], ["M9", 114.2, 67.50], ["M9", 114.2, 70.50], ["M9", 114.2, 73.50], ["M9", 114.2, 76.50], ["M9", 114.2, 79.50], ["M9", 124.2, 67.50], ["M9", 124.2, 70.50], ["M9", 124.2, 73.50], ["M9", 124.2, 76.50], ["M9", 124.2, 79.50], ["M9", 134.2, 67.50], ["M9", 134.2, 70.50], ["M9", 134.2, 73.50], ["M9", 134.2, 76.50], ["M9", 134.2, 79.50], ["M9", 144.2, 67.50], ["M9", 144.2, 70.50], ["M9", 144.2, 73.50], ["M9", 144.2, 76.50], ["M9", 144.2, 79.50], ["M9", 154.2, 67.50], ["M9", 154.2, 70.50], ["M9", 154.2, 73.50], ["M9", 154.2, 76.50], ["M9", 154.2, 79.50], ["M9", 164.2, 67.50], ["M9", 164.2, 70.50], ["M9", 164.2, 73.50], ["M9", 164.2, 76.50], ["M9", 164.2, 79.50], ["M9", 174.2, 67.50], ["M9", 174.2, 70.50], ["M9", 174.2, 73.50], ["M9", 174.2, 76.50], ["M9", 174.2, 79.50], ["M9", 184.2, 67.50], ["M9", 184.2, 70.50], ["M9", 184.2, 73.50], ["M9", 184.2, 76.50], ["M9", 184.2, 79.50], ["M9", 194.2, 67.50], ["M9", 194.2, 70.50], ["M9", 194.2, 73.50], ["M9", 194.2, 76.50], ["M9", 194.2, 79.50], ["M9", 204.2, 67.50], ["M9", 204.2, 70.50], ["M9", 204.2, 73.50], ["M9", 204.2, 76.50], ["M9", 204.2, 79.50], ["M9", 214.2, 67.50], ["M9", 214.2, 70.50], ["M9", 214.2, 73.50], ["M9", 214.2, 76.50], ["M9", 214.2, 79.50], ["M9", 224.2, 67.50], ["M9", 224.2, 70.50], ["M9", 224.2, 73.50], ["M9", 224.2, 76.50], ["M9", 224.2, 79.50], ["M9", 234.2, 67.50], ["M9", 234.2, 70.50], ["M9", 234.2, 73.50], ["M9", 234.2, 76.50], ["M9", 234.2, 79.50], ["M9", 244.2, 67.50], ["M9", 244.2, 70.50], ["M9", 244.2, 73.50], ["M9", 244.2, 76.50], ["M9", 244.2, 79.50], ["M9", 254.2, 67.50], ["M9", 254.2, 70.50], ["M9", 254.2, 73.50], ["M9", 254.2, 76.50], ["M9", 254.2, 79.50], ["M9", 264.2, 67.50], ["M9", 264.2, 70.50], ["M9", 264.2, 73.50], ["M9", 264.2, 76.50], ["M9", 264.2, 79.50], ["M9", 274.2, 67.50], ["M9", 274.2, 70.50], ["M9", 274.2, 73.50], ["M9", 274.2, 76.50], ["M9", 274.2, 79.50], ["M9", 284.2, 67.50], ["M9", 284.2, 70.50], ["M9", 284.2, 73.50], ["M9", 284.2, 76.50], ["M9", 284.2, 79.50], ["M9", 294.2, 67.50], ["M9", 294.2, 70.50], ["M9", 294.2, 73.50], ["M9", 294.2, 76.50], ["M9", 294.2, 79.50], ["M9", 304.2, 67.50], ["M9", 304.2, 70.50], ["M9", 304.2, 73.50], ["M9", 304.2, 76.50], ["M9", 304.2, 79.50], ["M9", 314.2, 67.50], ["M9", 314.2, 70.50], ["M9", 314.2, 73.50], ["M9", 314.2, 76.50], ["M9", 314.2, 79.50], ["M9", 324.2, 67.50], ["M9", 324.2, 70.50], ["M9", 324.2, 73.50], ["M9", 324.2, 76.50], ["M9", 324.2, 79.50], ["M9", 334.2, 67.50], ["M9", 334.2, 70.50], ["M9", 334.2, 73.50], ["M9", 334.2, 76.50], ["M9", 334.2, 79.50], ["M9", 344.2, 67.50], ["M9", 344.2, 70.50], ["M9", 344.2, 73.50], ["M9", 344.2, 76.50], ["M9", 344.2, 79.50], ["M9", 354.2, 67.50], ["M9", 354.2, 70.50], ["M9", 354.2, 73.50], ["M9", 354.2, 76.50], ["M9", 354.2, 79.50], ["M9", 364.2, 67.50], ["M9", 364.2, 70.50], ["M9", 364.2, 73.50], ["M9", 364.2, 76.50], ["M9", 364.2, 79.50], ["M9", 374.2, 67.50], ["M9", 374.2, 70.50], ["M9", 374.2, 73.50], ["M9", 374.2, 76.50], ["M9", 374.2, 79.50], ["M9", 384.2, 67.50], ["M9", 384.2, 70.50], ["M9", 384.2, 73.50], ["M9", 384.2, 76.50], ["M9", 384.2, 79.50], ["M9", 394.2, 67.50], ["M9", 394.2, 70.50], ["M9", 394.2, 73.50], ["M9", 394.2, 76.50], ["M9", 394.2, 79.50], ["M9", 404.2, 67.50], ["M9", 404.2, 70.50], ["M9", 404.2, 73.50], ["M9", 404.2, 76.50], ["M9", 404.2, 79.50], ["M9", 414.2, 67.50], ["M9", 414.2, 70.50], ["M9", 414.2, 73.50], ["M9", 414.2, 76.50], ["M9", 414.2, 79.50], ["M9", 424.2, 67.50], ["M9", 424.2, 70.50], ["M9", 424.2, 73.50], ["M9", 424.2, 76.50], ["M9", 424.2, 79.50], ["M9", 434.2, 67.50], ["M9", 434.2, 70.50], ["M9", 434.2, 73.50], ["M9", 434.2, 76.50], ["M9", 434.2, 79.50], ["M9", 444.2, 67.50], ["M9", 444.2, 70.50], ["M9", 444.2, 73.50], ["M9", 444.2, 76.50], ["M9", 444.2, 79.50], ["M9", 454.2, 67.50], ["M9", 454.2, 70.50], ["M9", 454.2, 73.50], ["M9", 454.2, 76.50], ["M9", 454.2, 79.50], ["M9", 464.2, 67.50], ["M9", 464.2, 70.50], ["M9", 464.2, 73.50], ["M9", 464.2, 76.50], ["M9", 464.2, 79.50], ["M9", 474.2, 67.50], ["M9", 474.2, 70.50], ["M9", 474.2, 73.50], ["M9", 474.2, 76.50], ["M9", 474.2, 79.50], ["M9", 484.2, 67.50], ["M9", 484.2, 70.50], ["M9", 484.2, 73.50], ["M9", 484.2, 76.50], ["M9", 484.2, 79.50], ["M9", 494.2, 67.50], ["M9", 494.2, 70.50], ["M9", 494.2, 73.50], ["M9", 494.2, 76.50], ["M9", 494.2, 79.50], ["M9", 504.2, 67.50], ["M9", 504.2, 70.50], ["M9", 504.2, 73.50], ["M9", 504.2, 76.50], ["M9", 504.2, 79.50], ["M9", 514.2, 67.50], ["M9", 514.2, 70.50], ["M9", 514.2, 73.50], ["M9", 514.2, 76.50], ["M9", 514.2, 79.50], ["M9", 524.2, 67.50], ["M9", 524.2, 70.50], ["M9", 524.2, 73.50], ["M9", 524.2, 76.50], ["M9", 524.2, 79.50], ["M9", 534.2, 67.50], ["M9", 534.2, 70.50], ["M9", 534.2, 73.50], ["M9", 534.2, 76.50], ["M9", 534.2, 79.50], ["M9", 544.2, 67.50], ["M9", 544.2, 70.50], ["M9", 544.2, 73.50], ["M9", 544.2, 76.50], ["M9", 544.2, 79.50], ["M9", 554.2, 67.50], ["M9", 554.2, 70.50], ["M9", 554.2, 73.50], ["M9", 554.2, 76.50], ["M9", 554.2, 79.50], ["M9", 564.2, 67.50], ["M9", 564.2, 70.50], ["M9", 564.2, 73.50], ["M9", 564.2, 76.50], ["M9", 564.2, 79.50], ["M9", 574.2, 67.50], ["M9", 574.2, 70.50], ["M9", 574.2, 73.50], ["M9", 574.2, 76.50], ["M9", 574.2, 79.50], ["M9", 584.2, 67.50], ["M9", 584.2, 70.50], ["M9", 584.2, 73.50], ["M9", 584.2, 76.50], ["M9", 584.2, 79.50], ["M9", 594.2, 67.50], ["M9", 594.2, 70.50], ["M9", 594.2, 73.50], ["M9", 594.2, 76.50], ["M9", 594.2, 79.50], ["M9", 604.2, 67.50], ["M9", 604.2, 70.50], ["M9", 604.2, 73.50], ["M9", 604.2, 76.50], ["M9", 604.2, 79.50], ["M9", 614.2, 67.50], ["M9", 614.2, 70.50], ["M9", 614.2, 73.50], ["M9", 614.2, 76.50], ["M9", 614.2, 79.50], ["M9", 624.2, 67.50], ["M9", 624.2, 70.50], ["M9", 624.2, 73.50], ["M9", 624.2, 76.50], ["M9", 624.2, 79.50], ["M9", 14.2, 109.50], ["M9", 14.2, 112.50], ["M9", 14.2, 115.50], ["M9", 14.2, 118.50], ["M9", 14.2, 121.50], ["M9", 24.2, 109.50], ["M9", 24.2, 112.50], ["M9", 24.2, 115.50], ["M9", 24.2, 118.50], ["M9", 24.2, 121.50], ["M9", 34.2, 109.50], ["M9", 34.2, 112.50], ["M9", 34.2, 115.50], ["M9", 34.2, 118.50], ["M9", 34.2, 121.50], ["M9", 44.2, 109.50], ["M9", 44.2, 112.50], ["M9", 44.2, 115.50], ["M9", 44.2, 118.50], ["M9", 44.2, 121.50], ["M9", 54.2, 109.50], ["M9", 54.2, 112.50], ["M9", 54.2, 115.50], ["M9", 54.2, 118.50], ["M9", 54.2, 121.50], ["M9", 64.2, 109.50], ["M9", 64.2, 112.50], ["M9", 64.2, 115.50], ["M9", 64.2, 118.50], ["M9", 64.2, 121.50], ["M9", 74.2, 109.50], ["M9", 74.2, 112.50], ["M9", 74.2, 115.50], ["M9", 74.2, 118.50], ["M9", 74.2, 121.50], ["M9", 84.2, 109.50], ["M9", 84.2, 112.50], ["M9", 84.2, 115.50], ["M9", 84.2, 118.50], ["M9", 84.2, 121.50], ["M9", 94.2, 109.50], ["M9", 94.2, 112.50], ["M9", 94.2, 115.50], ["M9", 94.2, 118.50], ["M9", 94.2, 121.50], ["M9", 104.2, 109.50], ["M9", 104.2, 112.50], ["M9", 104.2, 115.50], ["M9", 104.2, 118.50], ["M9", 104.2, 121.50], ["M9", 114.2, 109.50], ["M9", 114.2, 112.50], ["M9", 114.2, 115.50], ["M9", 114.2, 118.50], ["M9", 114.2, 121.50], ["M9", 124.2, 109.50], ["M9", 124.2, 112.50], ["M9", 124.2, 115.50], ["M9", 124.2, 118.50], ["M9", 124.2, 121.50], ["M9", 134.2, 109.50], ["M9", 134.2, 112.50], ["M9", 134.2, 115.50], ["M9", 134.2, 118.50], ["M9", 134.2, 121.50], ["M9", 144.2, 109.50], ["M9", 144.2, 112.50], ["M9", 144.2, 115.50], ["M9", 144.2, 118.50], ["M9", 144.2, 121.50], ["M9", 154.2, 109.50], ["M9", 154.2, 112.50], ["M9", 154.2, 115.50], ["M9", 154.2, 118.50], ["M9", 154.2, 121.50], ["M9", 164.2, 109.50], ["M9", 164.2, 112.50], ["M9", 164.2, 115.50], ["M9", 164.2, 118.50], ["M9", 164.2, 121.50], ["M9", 174.2, 109.50], ["M9", 174.2, 112.50], ["M9", 174.2, 115.50], ["M9", 174.2, 118.50], ["M9", 174.2, 121.50], ["M9", 184.2, 109.50], ["M9", 184.2, 112.50], ["M9", 184.2, 115.50], ["M9", 184.2, 118.50], ["M9", 184.2, 121.50], ["M9", 194.2, 109.50], ["M9", 194.2, 112.50], ["M9", 194.2, 115.50], ["M9", 194.2, 118.50], ["M9", 194.2, 121.50], ["M9", 204.2, 109.50], ["M9", 204.2, 112.50], ["M9", 204.2, 115.50], ["M9", 204.2, 118.50], ["M9", 204.2, 121.50], ["M9", 214.2, 109.50], ["M9", 214.2, 112.50], ["M9", 214.2, 115.50], ["M9", 214.2, 118.50], ["M9", 214.2, 121.50], ["M9", 224.2, 109.50], ["M9", 224.2, 112.50], ["M9", 224.2, 115.50], ["M9", 224.2, 118.50], ["M9", 224.2, 121.50], ["M9", 234.2, 109.50], ["M9", 234.2, 112.50], ["M9", 234.2, 115.50], ["M9", 234.2, 118.50], ["M9", 234.2, 121.50], ["M9", 244.2, 109.50], ["M9", 244.2, 112.50], ["M9", 244.2, 115.50], ["M9", 244.2, 118.50], ["M9", 244.2, 121.50], ["M9", 254.2, 109.50], ["M9", 254.2, 112.50], ["M9", 254.2, 115.50], ["M9", 254.2, 118.50], ["M9", 254.2, 121.50], ["M9", 264.2, 109.50], ["M9", 264.2, 112.50], ["M9", 264.2, 115.50], ["M9", 264.2, 118.50], ["M9", 264.2, 121.50], ["M9", 274.2, 109.50], ["M9", 274.2, 112.50], ["M9", 274.2, 115.50], ["M9", 274.2, 118.50], ["M9", 274.2, 121.50], ["M9", 284.2, 109.50], ["M9", 284.2, 112.50], ["M9", 284.2, 115.50], ["M9", 284.2, 118.50], ["M9", 284.2, 121.50], ["M9", 294.2, 109.50], ["M9", 294.2, 112.50], ["M9", 294.2, 115.50], ["M9", 294.2, 118.50], ["M9", 294.2, 121.50], ["M9", 304.2, 109.50], ["M9", 304.2, 112.50], ["M9", 304.2, 115.50], ["M9", 304.2, 118.50], ["M9", 304.2, 121.50], ["M9", 314.2, 109.50], ["M9", 314.2, 112.50], ["M9", 314.2, 115.50], ["M9", 314.2, 118.50], ["M9", 314.2, 121.50], ["M9", 324.2, 109.50], ["M9", 324.2, 112.50], ["M9", 324.2, 115.50], ["M9", 324.2, 118.50], ["M9", 324.2, 121.50], ["M9", 334.2, 109.50], ["M9", 334.2, 112.50], ["M9", 334.2, 115.50], ["M9", 334.2, 118.50], ["M9", 334.2, 121.50], ["M9", 344.2, 109.50], ["M9", 344.2, 112.50], ["M9", 344.2, 115.50], ["M9", 344.2, 118.50], ["M9", 344.2, 121.50], ["M9", 354.2, 109.50], ["M9", 354.2, 112.50], ["M9", 354.2, 115.50], ["M9", 354.2, 118.50], ["M9", 354.2, 121.50], ["M9", 364.2, 109.50], ["M9", 364.2, 112.50], ["M9", 364.2, 115.50], ["M9", 364.2, 118.50], ["M9", 364.2, 121.50], ["M9", 374.2, 109.50], ["M9", 374.2, 112.50], ["M9", 374.2, 115.50], ["M9", 374.2, 118.50], ["M9", 374.2, 121.50], ["M9", 384.2, 109.50], ["M9", 384.2, 112.50], ["M9", 384.2, 115.50], ["M9", 384.2, 118.50], ["M9", 384.2, 121.50], ["M9", 394.2, 109.50], ["M9", 394.2, 112.50], ["M9", 394.2, 115.50], ["M9", 394.2, 118.50], ["M9", 394.2, 121.50], ["M9", 404.2, 109.50], ["M9", 404.2, 112.50], ["M9", 404.2, 115.50], ["M9", 404.2, 118.50], ["M9", 404.2, 121.50], ["M9", 414.2, 109.50], ["M9", 414.2, 112.50], ["M9", 414.2, 115.50], ["M9", 414.2, 118.50], ["M9", 414.2, 121.50], ["M9", 424.2, 109.50], ["M9", 424.2, 112.50], ["M9", 424.2, 115.50], ["M9", 424.2, 118.50], ["M9", 424.2, 121.50], ["M9", 434.2, 109.50], ["M9", 434.2, 112.50], ["M9", 434.2, 115.50], ["M9", 434.2, 118.50], ["M9", 434.2, 121.50], ["M9", 444.2, 109.50], ["M9", 444.2, 112.50], ["M9", 444.2, 115.50], ["M9", 444.2, 118.50], ["M9", 444.2, 121.50], ["M9", 454.2, 109.50], ["M9", 454.2, 112.50], ["M9", 454.2, 115.50], ["M9", 454.2, 118.50], ["M9", 454.2, 121.50], ["M9", 464.2, 109.50], ["M9", 464.2, 112.50], ["M9", 464.2, 115.50], ["M9", 464.2, 118.50], ["M9", 464.2, 121.50], ["M9", 474.2, 109.50], ["M9", 474.2, 112.50], ["M9", 474.2, 115.50], ["M9", 474.2, 118.50], ["M9", 474.2, 121.50], ["M9", 484.2, 109.50], ["M9", 484.2, 112.50], ["M9", 484.2, 115.50], ["M9", 484.2, 118.50], ["M9", 484.2, 121.50], ["M9", 494.2, 109.50], ["M9", 494.2, 112.50], ["M9", 494.2, 115.50], ["M9", 494.2, 118.50], ["M9", 494.2, 121.50], ["M9", 504.2, 109.50], ["M9", 504.2, 112.50], ["M9", 504.2, 115.50], ["M9", 504.2, 118.50], ["M9", 504.2, 121.50], ["M9", 514.2, 109.50], ["M9", 514.2, 112.50], ["M9", 514.2, 115.50], ["M9", 514.2, 118.50], ["M9", 514.2, 121.50], ["M9", 524.2, 109.50], ["M9", 524.2, 112.50], ["M9", 524.2, 115.50], ["M9", 524.2, 118.50], ["M9", 524.2, 121.50], ["M9", 534.2, 109.50], ["M9", 534.2, 112.50], ["M9", 534.2, 115.50], ["M9", 534.2, 118.50], ["M9", 534.2, 121.50], ["M9", 544.2, 109.50], ["M9", 544.2, 112.50], ["M9", 544.2, 115.50], ["M9", 544.2, 118.50], ["M9", 544.2, 121.50], ["M9", 554.2, 109.50], ["M9", 554.2, 112.50], ["M9", 554.2, 115.50], ["M9", 554.2, 118.50], ["M9", 554.2, 121.50], ["M9", 564.2, 109.50], ["M9", 564.2, 112.50], ["M9", 564.2, 115.50], ["M9", 564.2, 118.50], ["M9", 564.2, 121.50], ["M9", 574.2, 109.50], ["M9", 574.2, 112.50], ["M9", 574.2, 115.50], ["M9", 574.2, 118.50], ["M9", 574.2, 121.50], ["M9", 584.2, 109.50], ["M9", 584.2, 112.50], ["M9", 584.2, 115.50], ["M9", 584.2, 118.50], ["M9", 584.2, 121.50], ["M9", 594.2, 109.50], ["M9", 594.2, 112.50], ["M9", 594.2, 115.50], ["M9", 594.2, 118.50], ["M9", 594.2, 121.50], ["M9", 604.2, 109.50], ["M9", 604.2, 112.50], ["M9", 604.2, 115.50], ["M9", 604.2, 118.50], ["M9", 604.2, 121.50], ["M9", 614.2, 109.50], ["M9", 614.2, 112.50], ["M9", 614.2, 115.50], ["M9", 614.2, 118.50], ["M9", 614.2, 121.50], ["M9", 624.2, 109.50], ["M9", 624.2, 112.50], ["M9", 624.2, 115.50], ["M9", 624.2, 118.50], ["M9", 624.2, 121.50]]
