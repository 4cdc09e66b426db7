include = ["signoff/fld_compact.limits.toml", "signoff/fld_compact.sources.toml"]
design = "build/fld_compact/design.json"

# The compact derivative: the 1.1 RTL and bench at 1.0 GHz in a smaller die
# with a floorplan of its own. The block sits on the chip's bump array at an
# offset of its own, so its feed points are its own.
[files]
synth = "build/fld_compact/synth/fld_synth.v"
def = "build/fld_compact/6_final.def"
gds = "build/fld_compact/6_final.gds"

# PIN ORDER
# A new outline and abstract, but the neighbours' buses keep their order:
# every pin on the edge and in the order of the routed 1.1 layout.
[frozen]
start = "build/eco/6_final.def"
keep = ["pin_order"]
reason = "a smaller die of the 1.1 function whose pins keep the edge and order of the 1.1 layout"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fld_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE

[[allow]]
what = "constant_output"
names = [
  "e_home_msg[96]", "e_home_msg[97]", "e_home_msg[98]", "e_home_msg[99]", "e_home_msg[100]", "e_home_msg[101]", "e_home_msg[102]",
  "e_home_msg[103]", "e_home_msg[104]", "e_home_msg[105]", "e_home_msg[106]", "e_home_msg[107]", "e_home_msg[108]", "e_home_msg[109]", "e_home_msg[110]",
  "e_home_msg[111]", "e_home_msg[112]", "e_home_msg[113]", "e_home_msg[114]", "e_home_msg[115]", "e_home_msg[116]", "e_home_msg[117]", "e_home_msg[118]",
  "e_home_msg[119]", "e_home_msg[120]", "e_home_msg[121]", "e_home_msg[122]", "e_home_msg[123]", "e_home_msg[124]", "e_home_msg[125]", "e_home_msg[126]",
  "e_home_msg[127]",
]
reason = "bits 127:96 of a home beat are zero by the specification"

[[allow]]
what = "constant_output"
names = [
  "e_snp_msg[56]", "e_snp_msg[57]", "e_snp_msg[58]", "e_snp_msg[59]", "e_snp_msg[60]", "e_snp_msg[61]", "e_snp_msg[62]", "e_snp_msg[63]",
  "e_snp_msg[64]", "e_snp_msg[65]", "e_snp_msg[66]", "e_snp_msg[67]", "e_snp_msg[68]", "e_snp_msg[69]", "e_snp_msg[70]", "e_snp_msg[71]",
  "e_snp_msg[72]", "e_snp_msg[73]", "e_snp_msg[74]", "e_snp_msg[75]", "e_snp_msg[76]", "e_snp_msg[77]", "e_snp_msg[78]", "e_snp_msg[79]",
  "e_snp_msg[80]", "e_snp_msg[81]", "e_snp_msg[82]", "e_snp_msg[83]", "e_snp_msg[84]", "e_snp_msg[85]", "e_snp_msg[86]", "e_snp_msg[87]",
  "e_snp_msg[88]", "e_snp_msg[89]", "e_snp_msg[90]", "e_snp_msg[91]", "e_snp_msg[92]", "e_snp_msg[93]", "e_snp_msg[94]", "e_snp_msg[95]",
  "e_snp_msg[96]", "e_snp_msg[97]", "e_snp_msg[98]", "e_snp_msg[99]", "e_snp_msg[100]", "e_snp_msg[101]", "e_snp_msg[102]", "e_snp_msg[103]",
  "e_snp_msg[104]", "e_snp_msg[105]", "e_snp_msg[106]", "e_snp_msg[107]", "e_snp_msg[108]", "e_snp_msg[109]", "e_snp_msg[110]", "e_snp_msg[111]",
  "e_snp_msg[112]", "e_snp_msg[113]", "e_snp_msg[114]", "e_snp_msg[115]", "e_snp_msg[116]", "e_snp_msg[117]", "e_snp_msg[118]", "e_snp_msg[119]",
  "e_snp_msg[120]", "e_snp_msg[121]", "e_snp_msg[122]", "e_snp_msg[123]", "e_snp_msg[124]", "e_snp_msg[125]", "e_snp_msg[126]", "e_snp_msg[127]",
]
reason = "bits 127:56 of a snoop beat are zero by the specification"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes both reset ports straight past their synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hs_req*"]
reason = "register handshake request from the ring unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.hs_ack*", "u_core_regs.core_active*"]
reason = "register handshake acknowledge and core state, into the ring unit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write*", "u_ring.hs_addr*", "u_ring.hs_wdata*"]
reason = "held stable while hs_req is high, captured behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hs_rdata*"]
reason = "held stable while hs_ack is high, captured behind its synchronizer"

# POWER

# The full-load window, whose power also sets the static drop.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
