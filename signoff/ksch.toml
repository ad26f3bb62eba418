# ============================================================================
# ksch.toml : sign-off configuration of ksch
# ============================================================================

include  = ["signoff/ksch.limits.toml", "signoff/ksch_feeds.toml"]
design   = "design.json"
patience = 3

# The flow variant whose results are judged: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ksch/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/ksch/$variant/6_final.odb"
gds   = "build/flow/results/asap7/ksch/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ksch_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ksch_shift.sdc"]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The kit's models of these macros have the wrong ports, so the project's
# own behavioral models stand in for them.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# The register port is 32 bits wide and no register uses bits 16 to 31, which
# read as zero and ignore writes (interface specification, register port).
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "register bits 16 to 31 are not used and read as zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "register bits 16 to 31 are not used and ignore writes"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rdata.g_lane*.gray_q"]
reason = "each lane's word count crosses into the core Gray coded, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from   = ["rx0_rst_n", "rx1_rst_n"]
to     = ["u_rdata.u_lane_reset_sync*"]
reason = "the core learns that a lane is in reset through a two-flop synchronizer of the pin"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes  = ["func"]
reason = "asynchronous at the pins, each synchronized by a three-flop reset synchronizer in every domain it clears"

# Shift mode times scan_en without case analysis, so its crossings are
# searched too, and the same reset synchronizers stand there.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx0_rst_n", "rx1_rst_n"]
modes  = ["shift"]
reason = "the same three-flop reset synchronizers as in func; the tester holds the resets released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req"]
reason = "four-phase register request, synchronized by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held stable while cfg_req is high and sampled only after the synchronized request"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"
