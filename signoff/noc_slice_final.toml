include = "signoff/noc_slice.limits.toml"
design = "design_final.json"
patience = 3

[files]
synth = "build/noc_slice_final/synth.v"
odb = "build/noc_slice_final/final.odb"
gds = "build/noc_slice_final/final.gds"

# outline, ports and pins of the base's floorplan
[frozen]
start = "build/noc_slice/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is built in the base's outline with the base's pins"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The bucket model compares every bucket with the RTL by name, which a netlist lacks, so it runs as a bench of its
# own in coverage and mutants, on the RTL only.
[[extra_bench]]
top = "noc_slice_tb"
files = ["build/noc_slice_final/source/tb/noc_tb_pkg.sv", "build/noc_slice_final/source/tb/noc_tb_probe.sv", "build/noc_slice_final/source/tb/noc_tb_monitor.sv", "build/noc_slice_final/source/tb/noc_tb_master.sv", "build/noc_slice_final/source/tb/noc_tb_controller.sv", "build/noc_slice_final/source/tb/noc_tb_apb.sv", "build/noc_slice_final/source/tb/noc_ref_buckets.sv", "build/noc_slice_final/source/tb/noc_ref_model.sv", "build/noc_slice_final/source/tb/noc_slice_tb.sv"]
defines = ["NOC_FINAL", "NOC_BUCKET_PROBES"]
timescale = "1ns/1ps"
plusargs = ["+test=demote,retune", "+test=rate,burst", "+test=reset +verilator+rand+reset+2 +verilator+seed+21", "+test=apb +verilator+rand+reset+2 +verilator+seed+23"]

# the regulator's figures at the pins
[[goal]]
figure = "bench_regulator_demoted_grants"
min = 16

[[goal]]
figure = "bench_regulator_aged_grants"
min = 8

[[goal]]
figure = "bench_regulator_restored_grants"
min = 8

[[mode]]
name = "func"
sdc = ["constraints/noc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

[[retimed]]
registers = ["g_row[1].g_middle.u_switch.g_middle_row.u_own_hdr.in_data[51]", "g_row[1].g_middle.u_switch.g_middle_row.u_own_data.in_data[149]", "g_row[2].g_middle.u_switch.g_middle_row.u_own_hdr.in_data[52]", "g_row[2].g_middle.u_switch.g_middle_row.u_own_data.in_data[150]", "g_row[2].g_middle.u_switch.g_middle_row.u_outer_hdr.in_data[51]", "g_row[2].g_middle.u_switch.g_middle_row.u_outer_hdr.in_data[52]", "g_row[2].g_middle.u_switch.g_middle_row.u_outer_data.in_data[149]", "g_row[2].g_middle.u_switch.g_middle_row.u_outer_data.in_data[150]", "egress_hdr_flit[104]", "egress_hdr_flit[210]", "egress_hdr_flit[211]", "egress_hdr_flit[264]", "egress_data_flit[300]", "egress_data_flit[602]", "egress_data_flit[603]", "egress_data_flit[754]"]
reason = "these registers carry the port field of flits from one row only, which the port sets to its constant index, so synthesis replaces them with that constant"

[[allow]]
what = "constant_output"
names = ["m0_araddr[0]", "m0_araddr[1]", "m0_araddr[2]", "m0_araddr[3]", "m0_awaddr[0]", "m0_awaddr[1]", "m0_awaddr[2]", "m0_awaddr[3]", "m1_araddr[0]", "m1_araddr[1]", "m1_araddr[2]", "m1_araddr[3]", "m1_awaddr[0]", "m1_awaddr[1]", "m1_awaddr[2]", "m1_awaddr[3]"]
reason = "sub-requests are whole 16-byte beats, so AxADDR[3:0] at the east ports is always zero"

[[allow]]
what = "unread_input"
names = ["s0_araddr[0]", "s0_araddr[1]", "s0_araddr[2]", "s0_araddr[3]", "s0_awaddr[0]", "s0_awaddr[1]", "s0_awaddr[2]", "s0_awaddr[3]", "s1_araddr[0]", "s1_araddr[1]", "s1_araddr[2]", "s1_araddr[3]", "s1_awaddr[0]", "s1_awaddr[1]", "s1_awaddr[2]", "s1_awaddr[3]", "s2_araddr[0]", "s2_araddr[1]", "s2_araddr[2]", "s2_araddr[3]", "s2_awaddr[0]", "s2_awaddr[1]", "s2_awaddr[2]", "s2_awaddr[3]", "s3_araddr[0]", "s3_araddr[1]", "s3_araddr[2]", "s3_araddr[3]", "s3_awaddr[0]", "s3_awaddr[1]", "s3_awaddr[2]", "s3_awaddr[3]"]
reason = "west bursts are whole 16-byte beats, so AxADDR[3:0] is ignored"

[[allow]]
what = "unread_input"
names = ["s0_wlast", "s1_wlast", "s2_wlast", "s3_wlast", "m0_rlast", "m1_rlast"]
reason = "the slice counts the beats of each burst from its AxLEN"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are decoded on apb_paddr[11:2], and no register field is wider than 8 bits"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "apb_rst_n"]
reason = "each reset enters through a two-flop synchronizer of its own clock, asserted asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_noc_reset.u_sync.second_stage_n_reg", "u_apb_reset.u_sync.second_stage_n_reg"]
reason = "each side's synchronized reset clears the APB bridge's synchronizers in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_phase_reg", "u_apb_bridge.served_phase_reg", "u_apb_bridge.noc_ready_reg"]
reason = "the bridge's request and served phases and the apb_clk side's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_reg", "u_apb_bridge.held_addr*", "u_apb_bridge.held_wdata*"]
reason = "the access is held in apb_clk from its launch and taken in noc_clk only once the synchronized request phase shows it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_rdata*", "u_apb_bridge.result_error_reg"]
reason = "the result is held in noc_clk and taken in apb_clk only once the synchronized served phase shows it"
