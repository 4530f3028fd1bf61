# What every sign-off configuration of cdist shares: port budgets, corners, the
# reorder-store macro, crossings, scan and unread inputs

# Clock and reset pins have the same driver and load as the data ports
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports: chains 0 to 7 sit with the front end on the west edge and take
# its budget; chain 8 holds the clk_apb flops and takes the APB budget
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift keeps the functional port budgets
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rbo_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ch*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Corners on the restricted libraries, which scripts/restrict_lib.py writes into build/lib
# from the kit's own files, so that timing sees only the approved cells
[[corner]]
name = "SS"
role = "slow"
lib = ["build/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
role = "typical"
lib = ["build/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
role = "fast"
lib = ["build/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

# Reorder-store macro, with our own model in place of the kit's
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Crossings between clk_apb and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "APB request, a four-phase handshake into the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "register file acknowledge, the return half of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_data"]
reason = "APB command, held still while the request is high and captured in clk_core on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "read data and error, held still while the acknowledge is high and taken in clk_apb on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each released through cdist_reset_sync in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "the reset synchronizers are not scan flops, so shift leaves them as in functional mode"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# Inputs that no logic reads, by the interface specification
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, so bits 1:0 are ignored; no register has a writable bit above 23, and reserved bits ignore writes"
