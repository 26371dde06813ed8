include = "signoff/bev_fuser.limits.toml"
design = "design.json"

[files]
synth = "build/bev_fuser/synth.v"
odb = "build/bev_fuser/final.odb"
gds = "build/bev_fuser/final.gds"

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

# bump feeds: 16 um pads on a 40 um pitch in four rows alternating VDD and VSS, each over
# two M9 straps of its supply
# written by flow/top/bumps.py 629.424
[power]
sources.VDD = [["M9", 9.2, 9.75], ["M9", 9.2, 12.75], ["M9", 9.2, 15.75], ["M9", 9.2, 18.75], ["M9", 9.2, 21.75], ["M9", 19.2, 9.75], ["M9", 19.2, 12.75], ["M9", 19.2, 15.75], ["M9", 19.2, 18.75], ["M9", 19.2, 21.75], ["M9", 49.2, 9.75], ["M9", 49.2, 12.75], ["M9", 49.2, 15.75], ["M9", 49.2, 18.75], ["M9", 49.2, 21.75], ["M9", 59.2, 9.75], ["M9", 59.2, 12.75], ["M9", 59.2, 15.75], ["M9", 59.2, 18.75], ["M9", 59.2, 21.75], ["M9", 89.2, 9.75], ["M9", 89.2, 12.75], ["M9", 89.2, 15.75], ["M9", 89.2, 18.75], ["M9", 89.2, 21.75], ["M9", 99.2, 9.75], ["M9", 99.2, 12.75], ["M9", 99.2, 15.75], ["M9", 99.2, 18.75], ["M9", 99.2, 21.75], ["M9", 129.2, 9.75], ["M9", 129.2, 12.75], ["M9", 129.2, 15.75], ["M9", 129.2, 18.75], ["M9", 129.2, 21.75], ["M9", 139.2, 9.75], ["M9", 139.2, 12.75], ["M9", 139.2, 15.75], ["M9", 139.2, 18.75], ["M9", 139.2, 21.75], ["M9", 169.2, 9.75], ["M9", 169.2, 12.75], ["M9", 169.2, 15.75], ["M9", 169.2, 18.75], ["M9", 169.2, 21.75], ["M9", 179.2, 9.75], ["M9", 179.2, 12.75], ["M9", 179.2, 15.75], ["M9", 179.2, 18.75], ["M9", 179.2, 21.75], ["M9", 209.2, 9.75], ["M9", 209.2, 12.75], ["M9", 209.2, 15.75], ["M9", 209.2, 18.75], ["M9", 209.2, 21.75], ["M9", 219.2, 9.75], ["M9", 219.2, 12.75], ["M9", 219.2, 15.75], ["M9", 219.2, 18.75], ["M9", 219.2, 21.75], ["M9", 249.2, 9.75], ["M9", 249.2, 12.75], ["M9", 249.2, 15.75], ["M9", 249.2, 18.75], ["M9", 249.2, 21.75], ["M9", 259.2, 9.75], ["M9", 259.2, 12.75], ["M9", 259.2, 15.75], ["M9", 259.2, 18.75], ["M9", 259.2, 21.75], ["M9", 289.2, 9.75], ["M9", 289.2, 12.75], ["M9", 289.2, 15.75], ["M9", 289.2, 18.75], ["M9", 289.2, 21.75], ["M9", 299.2, 9.75], ["M9", 299.2, 12.75], ["M9", 299.2, 15.75], ["M9", 299.2, 18.75], ["M9", 299.2, 21.75], ["M9", 329.2, 9.75], ["M9", 329.2, 12.75], ["M9", 329.2, 15.75], ["M9", 329.2, 18.75], ["M9", 329.2, 21.75], ["M9", 339.2, 9.75], ["M9", 339.2, 12.75], ["M9", 339.2, 15.75], ["M9", 339.2, 18.75], ["M9", 339.2, 21.75], ["M9", 369.2, 9.75], ["M9", 369.2, 12.75], ["M9", 369.2, 15.75], ["M9", 369.2, 18.75], ["M9", 369.2, 21.75], ["M9", 379.2, 9.75], ["M9", 379.2, 12.75], ["M9", 379.2, 15.75], ["M9", 379.2, 18.75], ["M9", 379.2, 21.75], ["M9", 409.2, 9.75], ["M9", 409.2, 12.75], ["M9", 409.2, 15.75], ["M9", 409.2, 18.75], ["M9", 409.2, 21.75], ["M9", 419.2, 9.75], ["M9", 419.2, 12.75], ["M9", 419.2, 15.75], ["M9", 419.2, 18.75], ["M9", 419.2, 21.75], ["M9", 449.2, 9.75], ["M9", 449.2, 12.75], ["M9", 449.2, 15.75], ["M9", 449.2, 18.75], ["M9", 449.2, 21.75], ["M9", 459.2, 9.75], ["M9", 459.2, 12.75], ["M9", 459.2, 15.75], ["M9", 459.2, 18.75], ["M9", 459.2, 21.75], ["M9", 489.2, 9.75], ["M9", 489.2, 12.75], ["M9", 489.2, 15.75], ["M9", 489.2, 18.75], ["M9", 489.2, 21.75], ["M9", 499.2, 9.75], ["M9", 499.2, 12.75], ["M9", 499.2, 15.75], ["M9", 499.2, 18.75], ["M9", 499.2, 21.75], ["M9", 529.2, 9.75], ["M9", 529.2, 12.75], ["M9", 529.2, 15.75], ["M9", 529.2, 18.75], ["M9", 529.2, 21.75], ["M9", 539.2, 9.75], ["M9", 539.2, 12.75], ["M9", 539.2, 15.75], ["M9", 539.2, 18.75], ["M9", 539.2, 21.75], ["M9", 569.2, 9.75], ["M9", 569.2, 12.75], ["M9", 569.2, 15.75], ["M9", 569.2, 18.75], ["M9", 569.2, 21.75], ["M9", 579.2, 9.75], ["M9", 579.2, 12.75], ["M9", 579.2, 15.75], ["M9", 579.2, 18.75], ["M9", 579.2, 21.75], ["M9", 609.2, 9.75], ["M9", 609.2, 12.75], ["M9", 609.2, 15.75], ["M9", 609.2, 18.75], ["M9", 609.2, 21.75], ["M9", 619.2, 9.75], ["M9", 619.2, 12.75], ["M9", 619.2, 15.75], ["M9", 619.2, 18.75], ["M9", 619.2, 21.75], ["M9", 9.2, 72.75], ["M9", 9.2, 75.75], ["M9", 9.2, 78.75], ["M9", 9.2, 81.75], ["M9", 9.2, 84.75], ["M9", 19.2, 72.75], ["M9", 19.2, 75.75], ["M9", 19.2, 78.75], ["M9", 19.2, 81.75], ["M9", 19.2, 84.75], ["M9", 49.2, 72.75], ["M9", 49.2, 75.75], ["M9", 49.2, 78.75], ["M9", 49.2, 81.75], ["M9", 49.2, 84.75], ["M9", 59.2, 72.75], ["M9", 59.2, 75.75], ["M9", 59.2, 78.75], ["M9", 59.2, 81.75], ["M9", 59.2, 84.75], ["M9", 89.2, 72.75], ["M9", 89.2, 75.75], ["M9", 89.2, 78.75], ["M9", 89.2, 81.75], ["M9", 89.2, 84.75], ["M9", 99.2, 72.75], ["M9", 99.2, 75.75], ["M9", 99.2, 78.75], ["M9", 99.2, 81.75], ["M9", 99.2, 84.75], ["M9", 129.2, 72.75], ["M9", 129.2, 75.75], ["M9", 129.2, 78.75], ["M9", 129.2, 81.75], ["M9", 129.2, 84.75], ["M9", 139.2, 72.75], ["M9", 139.2, 75.75], ["M9", 139.2, 78.75], ["M9", 139.2, 81.75], ["M9", 139.2, 84.75], ["M9", 169.2, 72.75], ["M9", 169.2, 75.75], ["M9", 169.2, 78.75], ["M9", 169.2, 81.75], ["M9", 169.2, 84.75], ["M9", 179.2, 72.75], ["M9", 179.2, 75.75], ["M9", 179.2, 78.75], ["M9", 179.2, 81.75], ["M9", 179.2, 84.75], ["M9", 209.2, 72.75], ["M9", 209.2, 75.75], ["M9", 209.2, 78.75], ["M9", 209.2, 81.75], ["M9", 209.2, 84.75], ["M9", 219.2, 72.75], ["M9", 219.2, 75.75], ["M9", 219.2, 78.75], ["M9", 219.2, 81.75], ["M9", 219.2, 84.75], ["M9", 249.2, 72.75], ["M9", 249.2, 75.75], ["M9", 249.2, 78.75], ["M9", 249.2, 81.75], ["M9", 249.2, 84.75], ["M9", 259.2, 72.75], ["M9", 259.2, 75.75], ["M9", 259.2, 78.75], ["M9", 259.2, 81.75], ["M9", 259.2, 84.75], ["M9", 289.2, 72.75], ["M9", 289.2, 75.75], ["M9", 289.2, 78.75], ["M9", 289.2, 81.75], ["M9", 289.2, 84.75], ["M9", 299.2, 72.75], ["M9", 299.2, 75.75], ["M9", 299.2, 78.75], ["M9", 299.2, 81.75], ["M9", 299.2, 84.75], ["M9", 329.2, 72.75], ["M9", 329.2, 75.75], ["M9", 329.2, 78.75], ["M9", 329.2, 81.75], ["M9", 329.2, 84.75], ["M9", 339.2, 72.75], ["M9", 339.2, 75.75], ["M9", 339.2, 78.75], ["M9", 339.2, 81.75], ["M9", 339.2, 84.75], ["M9", 369.2, 72.75], ["M9", 369.2, 75.75], ["M9", 369.2, 78.75], ["M9", 369.2, 81.75], ["M9", 369.2, 84.75], ["M9", 379.2, 72.75], ["M9", 379.2, 75.75], ["M9", 379.2, 78.75], ["M9", 379.2, 81.75], ["M9", 379.2, 84.75], ["M9", 409.2, 72.75], ["M9", 409.2, 75.75], ["M9", 409.2, 78.75], ["M9", 409.2, 81.75], ["M9", 409.2, 84.75], ["M9", 419.2, 72.75], ["M9", 419.2, 75.75], ["M9", 419.2, 78.75], ["M9", 419.2, 81.75], ["M9", 419.2, 84.75], ["M9", 449.2, 72.75], ["M9", 449.2, 75.75], ["M9", 449.2, 78.75], ["M9", 449.2, 81.75], ["M9", 449.2, 84.75], ["M9", 459.2, 72.75], ["M9", 459.2, 75.75], ["M9", 459.2, 78.75], ["M9", 459.2, 81.75], ["M9", 459.2, 84.75], ["M9", 489.2, 72.75], ["M9", 489.2, 75.75], ["M9", 489.2, 78.75], ["M9", 489.2, 81.75], ["M9", 489.2, 84.75], ["M9", 499.2, 72.75], ["M9", 499.2, 75.75], ["M9", 499.2, 78.75], ["M9", 499.2, 81.75], ["M9", 499.2, 84.75], ["M9", 529.2, 72.75], ["M9", 529.2, 75.75], ["M9", 529.2, 78.75], ["M9", 529.2, 81.75], ["M9", 529.2, 84.75], ["M9", 539.2, 72.75], ["M9", 539.2, 75.75], ["M9", 539.2, 78.75], ["M9", 539.2, 81.75], ["M9", 539.2, 84.75], ["M9", 569.2, 72.75], ["M9", 569.2, 75.75], ["M9", 569.2, 78.75], ["M9", 569.2, 81.75], ["M9", 569.2, 84.75], ["M9", 579.2, 72.75], ["M9", 579.2, 75.75], ["M9", 579.2, 78.75], ["M9", 579.2, 81.75], ["M9", 579.2, 84.75], ["M9", 609.2, 72.75], ["M9", 609.2, 75.75], ["M9", 609.2, 78.75], ["M9", 609.2, 81.75], ["M9", 609.2, 84.75], ["M9", 619.2, 72.75], ["M9", 619.2, 75.75], ["M9", 619.2, 78.75], ["M9", 619.2, 81.75], ["M9", 619.2, 84.75]]
sources.VSS = [["M9", 4.2, 41.25], ["M9", 4.2, 44.25], ["M9", 4.2, 47.25], ["M9", 4.2, 50.25], ["M9", 4.2, 53.25], ["M9", 14.2, 41.25], ["M9", 14.2, 44.25], ["M9", 14.2, 47.25], ["M9", 14.2, 50.25], ["M9", 14.2, 53.25], ["M9", 44.2, 41.25], ["M9", 44.2, 44.25], ["M9", 44.2, 47.25], ["M9", 44.2, 50.25], ["M9", 44.2, 53.25], ["M9", 54.2, 41.25], ["M9", 54.2, 44.25], ["M9", 54.2, 47.25], ["M9", 54.2, 50.25], ["M9", 54.2, 53.25], ["M9", 84.2, 41.25], ["M9", 84.2, 44.25], ["M9", 84.2, 47.25], ["M9", 84.2, 50.25], ["M9", 84.2, 53.25], ["M9", 94.2, 41.25], ["M9", 94.2, 44.25], ["M9", 94.2, 47.25], ["M9", 94.2, 50.25], ["M9", 94.2, 53.25], ["M9", 124.2, 41.25], ["M9", 124.2, 44.25], ["M9", 124.2, 47.25], ["M9", 124.2, 50.25], ["M9", 124.2, 53.25], ["M9", 134.2, 41.25], ["M9", 134.2, 44.25], ["M9", 134.2, 47.25], ["M9", 134.2, 50.25], ["M9", 134.2, 53.25], ["M9", 164.2, 41.25], ["M9", 164.2, 44.25], ["M9", 164.2, 47.25], ["M9", 164.2, 50.25], ["M9", 164.2, 53.25], ["M9", 174.2, 41.25], ["M9", 174.2, 44.25], ["M9", 174.2, 47.25], ["M9", 174.2, 50.25], ["M9", 174.2, 53.25], ["M9", 204.2, 41.25], ["M9", 204.2, 44.25], ["M9", 204.2, 47.25], ["M9", 204.2, 50.25], ["M9", 204.2, 53.25], ["M9", 214.2, 41.25], ["M9", 214.2, 44.25], ["M9", 214.2, 47.25], ["M9", 214.2, 50.25], ["M9", 214.2, 53.25], ["M9", 244.2, 41.25], ["M9", 244.2, 44.25], ["M9", 244.2, 47.25], ["M9", 244.2, 50.25], ["M9", 244.2, 53.25], ["M9", 254.2, 41.25], ["M9", 254.2, 44.25], ["M9", 254.2, 47.25], ["M9", 254.2, 50.25], ["M9", 254.2, 53.25], ["M9", 284.2, 41.25], ["M9", 284.2, 44.25], ["M9", 284.2, 47.25], ["M9", 284.2, 50.25], ["M9", 284.2, 53.25], ["M9", 294.2, 41.25], ["M9", 294.2, 44.25], ["M9", 294.2, 47.25], ["M9", 294.2, 50.25], ["M9", 294.2, 53.25], ["M9", 324.2, 41.25], ["M9", 324.2, 44.25], ["M9", 324.2, 47.25], ["M9", 324.2, 50.25], ["M9", 324.2, 53.25], ["M9", 334.2, 41.25], ["M9", 334.2, 44.25], ["M9", 334.2, 47.25], ["M9", 334.2, 50.25], ["M9", 334.2, 53.25], ["M9", 364.2, 41.25], ["M9", 364.2, 44.25], ["M9", 364.2, 47.25], ["M9", 364.2, 50.25], ["M9", 364.2, 53.25], ["M9", 374.2, 41.25], ["M9", 374.2, 44.25], ["M9", 374.2, 47.25], ["M9", 374.2, 50.25], ["M9", 374.2, 53.25], ["M9", 404.2, 41.25], ["M9", 404.2, 44.25], ["M9", 404.2, 47.25], ["M9", 404.2, 50.25], ["M9", 404.2, 53.25], ["M9", 414.2, 41.25], ["M9", 414.2, 44.25], ["M9", 414.2, 47.25], ["M9", 414.2, 50.25], ["M9", 414.2, 53.25], ["M9", 444.2, 41.25], ["M9", 444.2, 44.25], ["M9", 444.2, 47.25], ["M9", 444.2, 50.25], ["M9", 444.2, 53.25], ["M9", 454.2, 41.25], ["M9", 454.2, 44.25], ["M9", 454.2, 47.25], ["M9", 454.2, 50.25], ["M9", 454.2, 53.25], ["M9", 484.2, 41.25], ["M9", 484.2, 44.25], ["M9", 484.2, 47.25], ["M9", 484.2, 50.25], ["M9", 484.2, 53.25], ["M9", 494.2, 41.25], ["M9", 494.2, 44.25], ["M9", 494.2, 47.25], ["M9", 494.2, 50.25], ["M9", 494.2, 53.25], ["M9", 524.2, 41.25], ["M9", 524.2, 44.25], ["M9", 524.2, 47.25], ["M9", 524.2, 50.25], ["M9", 524.2, 53.25], ["M9", 534.2, 41.25], ["M9", 534.2, 44.25], ["M9", 534.2, 47.25], ["M9", 534.2, 50.25], ["M9", 534.2, 53.25], ["M9", 564.2, 41.25], ["M9", 564.2, 44.25], ["M9", 564.2, 47.25], ["M9", 564.2, 50.25], ["M9", 564.2, 53.25], ["M9", 574.2, 41.25], ["M9", 574.2, 44.25], ["M9", 574.2, 47.25], ["M9", 574.2, 50.25], ["M9", 574.2, 53.25], ["M9", 604.2, 41.25], ["M9", 604.2, 44.25], ["M9", 604.2, 47.25], ["M9", 604.2, 50.25], ["M9", 604.2, 53.25], ["M9", 614.2, 41.25], ["M9", 614.2, 44.25], ["M9", 614.2, 47.25], ["M9", 614.2, 50.25], ["M9", 614.2, 53.25], ["M9", 4.2, 104.25], ["M9", 4.2, 107.25], ["M9", 4.2, 110.25], ["M9", 4.2, 113.25], ["M9", 4.2, 116.25], ["M9", 14.2, 104.25], ["M9", 14.2, 107.25], ["M9", 14.2, 110.25], ["M9", 14.2, 113.25], ["M9", 14.2, 116.25], ["M9", 44.2, 104.25], ["M9", 44.2, 107.25], ["M9", 44.2, 110.25], ["M9", 44.2, 113.25], ["M9", 44.2, 116.25], ["M9", 54.2, 104.25], ["M9", 54.2, 107.25], ["M9", 54.2, 110.25], ["M9", 54.2, 113.25], ["M9", 54.2, 116.25], ["M9", 84.2, 104.25], ["M9", 84.2, 107.25], ["M9", 84.2, 110.25], ["M9", 84.2, 113.25], ["M9", 84.2, 116.25], ["M9", 94.2, 104.25], ["M9", 94.2, 107.25], ["M9", 94.2, 110.25], ["M9", 94.2, 113.25], ["M9", 94.2, 116.25], ["M9", 124.2, 104.25], ["M9", 124.2, 107.25], ["M9", 124.2, 110.25], ["M9", 124.2, 113.25], ["M9", 124.2, 116.25], ["M9", 134.2, 104.25], ["M9", 134.2, 107.25], ["M9", 134.2, 110.25], ["M9", 134.2, 113.25], ["M9", 134.2, 116.25], ["M9", 164.2, 104.25], ["M9", 164.2, 107.25], ["M9", 164.2, 110.25], ["M9", 164.2, 113.25], ["M9", 164.2, 116.25], ["M9", 174.2, 104.25], ["M9", 174.2, 107.25], ["M9", 174.2, 110.25], ["M9", 174.2, 113.25], ["M9", 174.2, 116.25], ["M9", 204.2, 104.25], ["M9", 204.2, 107.25], ["M9", 204.2, 110.25], ["M9", 204.2, 113.25], ["M9", 204.2, 116.25], ["M9", 214.2, 104.25], ["M9", 214.2, 107.25], ["M9", 214.2, 110.25], ["M9", 214.2, 113.25], ["M9", 214.2, 116.25], ["M9", 244.2, 104.25], ["M9", 244.2, 107.25], ["M9", 244.2, 110.25], ["M9", 244.2, 113.25], ["M9", 244.2, 116.25], ["M9", 254.2, 104.25], ["M9", 254.2, 107.25], ["M9", 254.2, 110.25], ["M9", 254.2, 113.25], ["M9", 254.2, 116.25], ["M9", 284.2, 104.25], ["M9", 284.2, 107.25], ["M9", 284.2, 110.25], ["M9", 284.2, 113.25], ["M9", 284.2, 116.25], ["M9", 294.2, 104.25], ["M9", 294.2, 107.25], ["M9", 294.2, 110.25], ["M9", 294.2, 113.25], ["M9", 294.2, 116.25], ["M9", 324.2, 104.25], ["M9", 324.2, 107.25], ["M9", 324.2, 110.25], ["M9", 324.2, 113.25], ["M9", 324.2, 116.25], ["M9", 334.2, 104.25], ["M9", 334.2, 107.25], ["M9", 334.2, 110.25], ["M9", 334.2, 113.25], ["M9", 334.2, 116.25], ["M9", 364.2, 104.25], ["M9", 364.2, 107.25], ["M9", 364.2, 110.25], ["M9", 364.2, 113.25], ["M9", 364.2, 116.25], ["M9", 374.2, 104.25], ["M9", 374.2, 107.25], ["M9", 374.2, 110.25], ["M9", 374.2, 113.25], ["M9", 374.2, 116.25], ["M9", 404.2, 104.25], ["M9", 404.2, 107.25], ["M9", 404.2, 110.25], ["M9", 404.2, 113.25], ["M9", 404.2, 116.25], ["M9", 414.2, 104.25], ["M9", 414.2, 107.25], ["M9", 414.2, 110.25], ["M9", 414.2, 113.25], ["M9", 414.2, 116.25], ["M9", 444.2, 104.25], ["M9", 444.2, 107.25], ["M9", 444.2, 110.25], ["M9", 444.2, 113.25], ["M9", 444.2, 116.25], ["M9", 454.2, 104.25], ["M9", 454.2, 107.25], ["M9", 454.2, 110.25], ["M9", 454.2, 113.25], ["M9", 454.2, 116.25], ["M9", 484.2, 104.25], ["M9", 484.2, 107.25], ["M9", 484.2, 110.25], ["M9", 484.2, 113.25], ["M9", 484.2, 116.25], ["M9", 494.2, 104.25], ["M9", 494.2, 107.25], ["M9", 494.2, 110.25], ["M9", 494.2, 113.25], ["M9", 494.2, 116.25], ["M9", 524.2, 104.25], ["M9", 524.2, 107.25], ["M9", 524.2, 110.25], ["M9", 524.2, 113.25], ["M9", 524.2, 116.25], ["M9", 534.2, 104.25], ["M9", 534.2, 107.25], ["M9", 534.2, 110.25], ["M9", 534.2, 113.25], ["M9", 534.2, 116.25], ["M9", 564.2, 104.25], ["M9", 564.2, 107.25], ["M9", 564.2, 110.25], ["M9", 564.2, 113.25], ["M9", 564.2, 116.25], ["M9", 574.2, 104.25], ["M9", 574.2, 107.25], ["M9", 574.2, 110.25], ["M9", 574.2, 113.25], ["M9", 574.2, 116.25], ["M9", 604.2, 104.25], ["M9", 604.2, 107.25], ["M9", 604.2, 110.25], ["M9", 604.2, 113.25], ["M9", 604.2, 116.25], ["M9", 614.2, 104.25], ["M9", 614.2, 107.25], ["M9", 614.2, 110.25], ["M9", 614.2, 113.25], ["M9", 614.2, 116.25]]
