# Tenerife-SEG sign-off configuration

include = "signoff/tenerife_seg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, each with our own model that overwrites the word on a write
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains are stitched by placement, after synthesis"

# Scan ports in func
# The specification budgets them only in shift. In func they get the range input's budget, so the chain heads' SI
# pins stay timed, and scan_out is held low by scan_en.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Resets in test mode
# These come first in shift, where test_mode bypasses both synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets as data timed against clk"

# Resets into their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the APB reset synchronizer"

# Resets into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync*second_stage*"]
modes = ["func"]
reason = "the core reset, assertion and release both, enters the APB domain through two flops that block and clear the toggles"

[[crossing]]
scheme = "synchroniser"
from = ["apb_reset_sync*second_stage*"]
modes = ["func"]
reason = "the APB reset, assertion and release both, enters the core domain through two flops that block and clear the toggles"

# APB request
[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge*request_toggle*"]
reason = "request toggle from the APB bridge, detected by an edge after two flops in the core"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge*request_word*", "apb_bridge*request_write*", "apb_bridge*request_data*"]
reason = "address, direction and write data are held from the toggle until the acknowledge, and captured on the synchronized request edge"

# APB acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["registers*acknowledge_toggle*"]
reason = "acknowledge toggle from the register file, detected by an edge after two flops in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["registers*acknowledge_data*", "registers*acknowledge_error*"]
reason = "read data and error bit are held from the toggle until the next request, and captured on the synchronized acknowledge edge"

# Frame done
[[crossing]]
scheme = "synchroniser"
from = ["registers*frame_done_toggle*"]
reason = "frame-done toggle, detected by an edge after two flops in the APB domain, sets FRAME_DONE"

[power]
workload = "test=workload"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes every transfer up in its setup phase and answers in the access phase, so it never needs the enable"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is ignored (interface, section Ports: apb_paddr bits 1:0 ignored)"
