include = "signoff/msec_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msec_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msec_tx.shift.sdc"]

# port drivers and loads, the same for every data port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan ports at 30% of their clock's period each way: the 10 ns shift
# period in shift mode, the core period in func mode (scan_in[7] and
# scan_out[7] belong to hclk and get 30% of 2.5 ns in the SDC)
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# functional ports during shift: 45% of the shift period on the ingress,
# half of it on the fabric inputs and on every output
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL carries the scan ports with outputs tied low"

[[allow]]
what = "unread_input"
names = ["in_desc[7]", "in_desc[8]", "in_desc[9]", "in_desc[10]", "in_desc[11]", "in_desc[12]", "in_desc[13]", "in_desc[14]", "in_desc[15]"]
reason = "descriptor bits 15:7 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

# command handshake: toggles cross through four-stage synchronizers, reset
# levels through two-stage ones
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_crossing.acknowledge_toggle", "u_cmd_crossing.buffer_toggle", "u_cmd_crossing.parity_toggle", "u_cmd_crossing.request_toggle", "u_cmd_crossing.threshold_toggle"]
reason = "request, acknowledge and event toggles of the command crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "core reset pin, asserted and released through plain flip-flops"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_cmd_crossing.u_fabric_reset_sync.stage"]
reason = "the fabric reset seen by the core end of the command crossing"

[[crossing]]
scheme = "reset"
from = ["u_cmd_crossing.core_reset_flag"]
reason = "the core reset level seen by the fabric end of the command crossing"

# words held still by the sending side and captured on a synchronized toggle
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.staged_key", "u_ahb_regs.staged_hash", "u_ahb_regs.staged_salt", "u_ahb_regs.staged_sci", "u_ahb_regs.staged_ssci", "u_ahb_regs.staged_an", "u_ahb_regs.staged_pn", "u_ahb_regs.staged_threshold", "u_ahb_regs.command_op", "u_ahb_regs.command_sa", "u_ahb_regs.command_inject", "u_ahb_regs.command_inject_buffer", "u_ahb_regs.command_inject_beat"]
reason = "staging and command words have no reset and change only on AHB writes, which get ERROR while a command is busy, and at the COMMAND accept, one hclk cycle before the request toggles; so they hold from the accept until the acknowledge, through a fabric reset too, and the core captures them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.pn_read_held", "u_cmd_crossing.threshold_sa_held", "u_cmd_crossing.parity_sa_held"]
reason = "the PN read result and the event SA indexes are held by the core until the next toggle, and the fabric captures them on the synchronized toggle"
