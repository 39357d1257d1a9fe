include = "signoff/gfd_bank.limits.toml"
design = "designs/gfd_bank.json"

[files]
synth = "build/gfd_bank/1_synth.v"
odb = "build/gfd_bank/6_final.odb"
gds = "build/gfd_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gfd_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfd_bank.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# port budgets, derived in constraints/gfd_bank.sdc from the spine's hops
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after floorplanning"

[power]
workload = "test=workload"
# the fakeram views give both macros the same 2.8 mW at 1 GHz (clock pin and
# leakage), so these bring them up to 3 and 5 mW at one access a cycle
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeram_256x128 = 2.2
