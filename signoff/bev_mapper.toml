include = "signoff/bev_mapper.limits.toml"
design = "designs/bev_mapper.json"

[files]
synth = "build/bev_mapper/synth.v"
odb = "build/bev_mapper/final.odb"
gds = "build/bev_mapper/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bev_mapper.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bev_mapper.shift.sdc"]

# the top's camera SRAMs, simulated in the testbench around the mapper
[[macro]]
name = "fakeram_256x128"

# port budgets, functional mode, derived from the top's in Port budgets
[[timing.port]]
name = ["req_valid", "req_coord*", "req_offset*", "req_tag*", "rfill_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]             # the top's 424 ps input budget and its west strip

[[timing.port]]
name = ["cfill_in*"]
modes = ["func"]
input_ns = [0.0, 0.595]             # the top's 519 ps input budget and its west strip

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
output_ns = [-0.030, 0.460]         # the top's 377 ps output budget and its west strip

[[timing.port]]
name = ["nbr_out*", "rfill_out*", "cfill_out*"]
modes = ["func"]
output_ns = [-0.030, 0.320]         # bank 0's channel and west strip

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]             # register bus, reset station and scan links
output_ns = [-0.030, 0.470]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and the chains are stitched by location after global placement"

# register bus bits above the widest field
[[allow]]
what = "constant_output"
names = ["csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "the widest mapper register field ends at bit 27 (camera origin y), so the top four read bits of the 32-bit csr_ bus are always 0"

[[allow]]
what = "unread_input"
names = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the widest mapper register field ends at bit 27 (camera origin y), so the top four write bits of the 32-bit csr_ bus hold no field"
