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

# port budgets
# The top's share of each cycle at the bank's pins, read from four placements
# of the top over all eight copies (runs record top_place_2, section Bank port budgets),
# with 30 ps for the skew between the top's registers and the bank's mean
# arrival. constraints/gfd_bank.sdc sets the same figures, and says which were
# re-derived later from the routed top's flat budget table.
# The first entry binds every port, and the named ones below can only lower
# a minimum or raise a maximum, so it carries the largest minimum of any input.
[[timing.port]]
name = ["*"]
input_ns = [0.04, 0.14]
output_ns = [0.0, 0.14]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.03, 0.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.63]

# slot launch
[[timing.port]]
name = ["slot_valid", "slot_kind*", "slot_probe*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["slot_port*", "slot_opcode*", "slot_shared"]
input_ns = [0.03, 0.66]

[[timing.port]]
name = ["slot_host*", "slot_region*", "slot_block*", "slot_partition*"]
input_ns = [0.03, 0.84]

# verdicts, credits, injection, reset
[[timing.port]]
name = ["verdict_valid", "verdict_grant"]
input_ns = [0.03, 0.58]

[[timing.port]]
name = ["verdict_probe*"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = ["evict_credit"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["inject_valid", "inject_double", "inject_bit_*"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.04, 0.56]

# results, probe answers and reports
[[timing.port]]
name = ["result_*"]
output_ns = [0.0, 0.79]

[[timing.port]]
name = ["verdict_out_*"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["table_rdata*"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = ["ret_*"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["error_*", "corrected_valid", "inject_done"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["fill_*"]
output_ns = [0.0, 0.25]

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
