# release 1.1: the threshold event change as an ECO on release 1.0's final
# database, with the patched rtl, model and bench of the ECO's copy
include = "signoff/msec_tx.limits.toml"
name = "msec_tx_eco"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the 80 synthesized gates of release 1.0's threshold compare (PN equal to
# the threshold), the old cone of u_sa_table.threshold_match: the ECO stage
# sweeps them when the new compare takes the register's D pin, as its cone
# report lists; no other start cell is removed, moved or resized
except = [
    "_156649_", "_156650_", "_156651_", "_156652_", "_156653_", "_156654_",
    "_156655_", "_156656_", "_156657_", "_156658_", "_156659_", "_156660_",
    "_156661_", "_156662_", "_156663_", "_156664_", "_156665_", "_156666_",
    "_156667_", "_156668_", "_156669_", "_156670_", "_156671_", "_156672_",
    "_156673_", "_156674_", "_156675_", "_156676_", "_156677_", "_156678_",
    "_156679_", "_156680_", "_156681_", "_156682_", "_156683_", "_156684_",
    "_156685_", "_156686_", "_156687_", "_156688_", "_156689_", "_156690_",
    "_156691_", "_156692_", "_156693_", "_156694_", "_156695_", "_156696_",
    "_156697_", "_156698_", "_156699_", "_156700_", "_156701_", "_156702_",
    "_156703_", "_156704_", "_156705_", "_156706_", "_156707_", "_156708_",
    "_156709_", "_156710_", "_156711_", "_156712_", "_156713_", "_156714_",
    "_156715_", "_156716_", "_156717_", "_156718_", "_156719_", "_156720_",
    "_156721_", "_156722_", "_156723_", "_156724_", "_156725_", "_156726_",
    "_156727_", "_156728_"
]
reason = "old fan-in cone of u_sa_table.threshold_match, replaced by the threshold rule of release 1.1 and swept as it drives nothing"

# the ECO's own targets on the frozen figures: the new compare's cells
# beside their cone, no start cell resized or moved, and only the changed
# nets and their neighbours rerouted
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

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
reason = "staging words are held from the COMMAND write until the acknowledge, and the core captures them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_crossing.pn_read_held", "u_cmd_crossing.threshold_sa_held", "u_cmd_crossing.parity_sa_held"]
reason = "the PN read result and the event SA indexes are held by the core until the next toggle, and the fabric captures them on the synchronized toggle"
