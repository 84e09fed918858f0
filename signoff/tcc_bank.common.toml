# sign-off settings of the bank shared by both revisions
design = "designs/tcc_bank.json"

[[mode]]
name = "func"
sdc = ["constraints/tcc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_bank.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after synthesis"

# the top's export FIFO memory, needed by the top's bench that tests the bank in place
[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

# port budgets from the top's plan: registered at both ends, with one channel
# register stage for the far banks (Sundsvall-TCC specification, Floorplan)
[[timing.port]]
name = ["stb_*", "cfg_*", "walk_*", "bex_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
