include = "signoff/bev_bank.limits.toml"
design = "designs/bev_bank.json"

[files]
synth = "build/bev_bank/synth.v"
odb = "build/bev_bank/final.odb"
gds = "build/bev_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# port budgets, functional mode, derived from the top's in Port budgets
[[timing.port]]
name = ["nbr_in*", "rfill_in*", "cfill_in*"]
modes = ["func"]
input_ns = [0.0, 0.620]             # sender's west-strip register and its feedthrough across a whole bank

[[timing.port]]
name = ["nbr_out*", "rfill_out*", "cfill_out*"]
modes = ["func"]
output_ns = [-0.030, 0.320]         # receiver's channel and west strip

[[timing.port]]
name = ["psum_in*"]
modes = ["func"]
input_ns = [0.0, 0.210]             # sender's chain register and up to 80 um of the 110 um

[[timing.port]]
name = ["psum_out*"]
modes = ["func"]
output_ns = [-0.030, 0.730]         # up to 80 um of the 110 um and the receiver's chain adders

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]             # reset station, strap and scan links in the south channel
output_ns = [-0.030, 0.470]         # status and scan links
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.030, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# strap
[[crossing]]
scheme = "static"
from = ["bank_id"]
modes = ["func"]
reason = "strap tied to a constant for each bank at the top, so it never switches while the clock runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched by location after global placement"

# chain valid bit
[[allow]]
what = "unread_input"
names = ["psum_in[576]"]
reason = "each bank drives the chain's valid bit from its own pipeline, which runs in step with the incoming sum, so the incoming valid bit is never read"
