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

# bump feeds, placeholder: one VDD and one VSS bump every 100 um in two rows, on the M9 straps
# until the top grid and the package's bump map fix their places
[power]
sources.VDD = [["M9", 50.0, 31.5], ["M9", 150.0, 31.5], ["M9", 250.0, 31.5], ["M9", 350.0, 31.5], ["M9", 450.0, 31.5], ["M9", 550.0, 31.5],
               ["M9", 50.0, 94.5], ["M9", 150.0, 94.5], ["M9", 250.0, 94.5], ["M9", 350.0, 94.5], ["M9", 450.0, 94.5], ["M9", 550.0, 94.5]]
sources.VSS = [["M9", 100.0, 31.5], ["M9", 200.0, 31.5], ["M9", 300.0, 31.5], ["M9", 400.0, 31.5], ["M9", 500.0, 31.5],
               ["M9", 100.0, 94.5], ["M9", 200.0, 94.5], ["M9", 300.0, 94.5], ["M9", 400.0, 94.5], ["M9", 500.0, 94.5]]
