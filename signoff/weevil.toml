include = "signoff/weevil.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/weevil/synth/weevil.v"
def = "build/weevil/final/weevil.def"
gds = "build/weevil/final/weevil.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# macros with typical views only; the register files and fakeram7_64x256 use the project's own models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/macros/fakeregfile_128x64.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers u_reset.u_core_block (core_clk) and u_reset.u_core_rst_fabric (fabric_clk). Their outputs rise with it: u_core_block gates llr_ready and dec_valid and feeds two timed stages, and u_core_rst_fabric reaches the D pins of u_ahb's crossing flops through logic with no fabric_clk stage, so one fabric edge can be split between them (mended in B3). The crossing check does not judge what a synchronizer's output feeds"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_rst_core.*"]
reason = "timed on fabric_clk like HRESETn and used synchronously in the fabric domain; its only path into core_clk is the synchronizer u_reset.u_fabric_rst_core, which returns the core side of the crossing to idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq$*"]
reason = "request level of the four-phase handshake, synchronized into core_clk by u_xcore.u_xreq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcore.xack$*"]
reason = "acknowledge level of the four-phase handshake, synchronized into fabric_clk by u_ahb.u_xack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_xcore.event_req$*"]
reason = "event request level, synchronized into fabric_clk by u_ahb.u_event_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.event_ack$*"]
reason = "event acknowledge level, synchronized into core_clk by u_xcore.u_event_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xreq_write$*", "u_ahb.xreq_address*", "u_ahb.g_stage*.staging*"]
reason = "request command, address and staging data are held while xreq is high and are taken by the clock gate u_xcore.u_capture_gate, whose enable follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_xcore.xack_error$*", "u_xcore.xack_rdata*"]
reason = "answer held while xack is high, taken into the AHB response registers only while xreq and the synchronized xack are both high"

[[crossing]]
scheme = "qualified"
from = ["u_xcore.event_bits*"]
reason = "event bits held while event_req is high, taken into IRQ_STATUS only on the first cycle of the synchronized event request"

# structure
[[allow]]
what = "constant_output"
names = ["dec_metric[14]", "dec_metric[15]"]
reason = "a metric is at most 64 x 127 + 3 x 127 = 8,509 and fits in 14 bits, so the specification ties the top two bits of dec_metric to zero"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes every burst as single transfers and ignores protection and lock, as the specification states; IDLE and BUSY both get a zero-wait OKAY and NONSEQ and SEQ both start a transfer, so only ahb_htrans[1] is decoded"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and scan_en is low in the functional mode"

[power]
workload = "test=workload"

[[coverage.exclude]]
module = "weevil_engine"
text = ["default: emit_state <= EMIT_IDLE;"]
reason = "emit_state is reset to EMIT_IDLE and only ever assigned one of its nine named states, so no functional input gives one of the seven unused codes of the 4-bit register"

[[coverage.exclude]]
module = "weevil_engine_recover"
text = ["default: state <= REC_IDLE;"]
reason = "state is reset to REC_IDLE and only ever assigned one of its six named states, so no functional input gives one of the two unused codes of the 3-bit register"
