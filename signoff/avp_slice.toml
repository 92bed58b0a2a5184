# ------------------------------------------------------------------
# avp_slice.toml  sign-off configuration of the AVP slice
# ------------------------------------------------------------------

include = "signoff/avp_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/avp_slice/1_synth.v"
odb   = "build/avp_slice/final.odb"
gds   = "build/avp_slice/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit ships a stub or a model with other ports for these three.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after placement; scan_en is 0 in functional mode"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Test modes drive each domain reset from its pin through the bypass mux.
[[crossing]]
scheme = "other"
modes  = ["capture", "shift"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "in scan test the reset pins drive the domain resets directly and are held steady by the tester"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset pin is asynchronous and reaches only the core reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["fabric_reset_n"]
reason = "copy of the fabric reset in the core domain, which clears the core side of the register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.sync_out"]
reason = "copy of the core reset in the fabric domain, which clears the register request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.u_fabric.request"]
reason = "register request, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.u_core.ack"]
reason = "register acknowledge, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.u_core.irq_core"]
reason = "interrupt level, held by a core flop"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.u_fabric.cross_index", "u_reg.u_fabric.cross_write", "u_reg.u_fabric.cross_wdata",
          "u_reg.u_fabric.match_code", "u_reg.u_fabric.match_vendor"]
reason = "loaded only while request and the synchronised acknowledge are low, and held until the acknowledge has been seen. The core takes them only in the cycle that its synchronised request raises ack, and a match entry in the cycle after, while they still hold"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.u_core.core_rdata"]
reason = "loaded in the cycle that raises ack and held until the next request; the fabric side takes it when the synchronised ack rises"

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_meta[17]", "in_meta[18]", "in_meta[19]", "in_meta[20]", "in_meta[21]",
          "in_meta[22]", "in_meta[23]", "in_meta[24]", "in_meta[25]", "in_meta[26]",
          "in_meta[27]", "in_meta[28]", "in_meta[29]", "in_meta[30]", "in_meta[31]"]
reason = "metadata bits 31 to 17 are reserved and ignored by the slice"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a zero-wait slave treats SEQ as NONSEQ, so only HTRANS[1] is decoded"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# One constraint file serves all three; SIGNOFF_MODE selects the case
# analysis and the periods.
[[mode]]
name = "func"
sdc  = ["flow/avp_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/avp_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/avp_slice.sdc"]

# ------------------------------------------------------------------
# Port budgets the specification adds
# ------------------------------------------------------------------

[[timing.port]]
name      = "in_ready"
modes     = ["func", "capture"]
output_ns = [0.0, 0.33]

[[timing.port]]
name     = "rec_ready"
modes    = ["func", "capture"]
input_ns = [0.0, 0.47]

[[timing.port]]
name      = "irq"
modes     = ["func", "capture"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

[[fault]]
patch = "tests/faults/vsa_vendor_undriven.patch"
fails = "bench"
