include = "signoff/l2f_bank_1100.limits.toml"
design = "designs/l2f_bank_1100.json"

[files]
synth = "build/l2f_bank_1100/synth/l2f_bank.v"
def = "build/l2f_bank_1100/6_final.def"
gds = "build/l2f_bank_1100/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/l2f_bank_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2f_bank_shift.sdc"]

# the top drives the clock pin like any other input
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# partition budgets as the 1,000 MHz part's, but for the request's control fields and the acknowledgements: the
# rebudget from the grade's first flat run, flat-1100-01, gives them 500 ps
[[timing.port]]
name = ["req_valid", "req_op*", "req_line*", "req_sector*", "req_tag*", "req_stream*", "req_fill"]
modes = ["func"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "req_mask*"
modes = ["func"]
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# kept from the 1,000 MHz part's rebudget (flat-02): the write data arrives later, the return's valid and tag are
# taken later, and the stream and scan outputs must hold longer
[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.02, 0.67]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["rsp_data*", "rsp_sector_valid*"]
modes = ["func"]
output_ns = [-0.01, 0.6]
load_ff = 6

[[timing.port]]
name = "ack_valid"
modes = ["func"]
output_ns = [-0.01, 0.5]
load_ff = 6

[[timing.port]]
name = ["rsp_valid", "rsp_tag*"]
modes = ["func"]
output_ns = [-0.01, 0.625]
load_ff = 6

[[timing.port]]
name = "ack_stream*"
modes = ["func"]
output_ns = [-0.047, 0.5]
load_ff = 6

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.053, 0.5]
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [-0.01, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"
