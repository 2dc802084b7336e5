f03: the final revision routed and finished
===========================================

The final revision of the RTL of commit 1f8ef12 (eco/regulator.patch applied) was placed as f02 (runs/r18) and is
here carried from that placement through the tree, global route, routing, the eco stage and finish, by the stage
scripts of commit 32e8716 in build/noc_slice_final. The stamps of synthesis to placement matched, so f02's databases
were used. The route ran beside the base's sign-off run (runs/r18c), with a second swap file of 20 GB made by hand
under /var/cache for the two together (memory in use peaked at 48 GB with 19 GB of swap).

==================  ========  ==================================================================================
stage               time (s)  result
==================  ========  ==================================================================================
tree                951       tree, shift-mode tree report and tree report
global route        1,414     0 overflow; 8 cells of slew repair, 177 of setup repair, 482 of hold repair, 159
                              more at FF alone; report sessions below
route               11,376    0 violations after seven passes, peak 46.3 GB
eco, finish         443       347 flavour swaps for setup, 2 for slew; finish 105 s
==================  ========  ==================================================================================

Global route, from build/noc_slice_final/reports/route_global_summary.txt and the report sessions (one corner and
mode each, parasitics before the SDC):

=====  ======  ===================================  ==============
mode   corner  setup                                hold
=====  ======  ===================================  ==============
func   SS      -23.0 ps, 63 endpoints               +26.4 ps
func   FF      +219.8 ps                            +11.9 ps
shift  SS      +132.4 ps                            +26.4 ps
shift  FF      +512.4 ps                            +11.9 ps
=====  ======  ===================================  ==============

The router's passes (minutes / violations left): 63 / 61,234; 72 / 8,997; 34 / 262; 5 / 19; 0 / 1; 0 / 1; 2 / 0.

The eco stage (build/noc_slice_final/logs/eco_setup.log): setup -11.8 ps at SS on 12 endpoints once routed, +10.3
ps after 347 swaps from R to L. No pin was over the 320 ps slew limit; two drivers within 5% of it were swapped
(scan_out_buffer_15 and g_row[3].u_reorder.high_bank.write_data[20]_reg). The report sessions on the flow's
extraction:

=====  ======  ==============  ========================================
mode   corner  setup           hold
=====  ======  ==============  ========================================
func   SS      +10.3 ps        +21.3 ps
func   TT      +153.7 ps       +11.7 ps
func   FF      +228.8 ps       -5.6 ps on 3 endpoints
shift  SS      +147.8 ps       +31.2 ps
shift  FF      +517.5 ps       +6.5 ps
=====  ======  ==============  ========================================

The hold misses at FF in func are three paths inside row 3's port, g_row[3].u_port.header[68], [80] and [74]_reg
to hdr_flit[68], [80] and [74]_reg (-5.6, -2.9 and -1.7 ps). The capture clock arrives at 306.5 ps and the launch
clock at 221.7 ps, 85 ps of local skew, which the data path of a flop, a BUFx2 and an OAI21 (79.5 ps) does not
cover. The swaps cannot mend it: every cell on those paths is already R, the slowest flavour the flow uses. A hold
buffer needs the router again, which the eco stage no longer runs (runs/r18c); the miss stays open.

Sign-off run and checks, as far as they had run
-----------------------------------------------

`signoff run signoff/noc_slice_final.toml -j 8 --out build/signoff/noc_slice_final` was started at 18:40 UTC on the
finished database (no --record: runs/signoff.csv holds the base's figures). At 19:30 UTC these checks had ended,
all passing: lock, design, size, structure, bench, coverage, equiv, frozen (4 items: outline, ports and pins against
the base's floorplan), placement, gatesim (24 of 24), mutants, grid, rtl, crossings and power. The timing checks
(parasitics, corners, slack, clocks, electrical), drc, lvs, routing, macros and ir had not ended, so f03 has no
verdict, and signoff/pending has no row for it yet.

The project's checks (`make -k` of final-views and the final revision's check targets, beside the sign-off run),
as far as they had run at 19:30 UTC:

- final-views: written.
- final-check-floorplan passes (43.9%; 40,444 noc_clk flops in chains of 2,527 and 2,528, 59 on apb_clk), and its
  damaged copy's 11 faults are all named.
- final-check-clock on the tree stage's estimate fails at SS (g_row[0].u_port.entry_hash[1][48]_reg 49.7 ps off
  the port registers' mean, over 47.2 ps) and at TT (clock pin slew 70.8 ps at
  g_egress[1].u_egress.g_header_lane[0].header_input.out_data[51]_reg/CLK), and passes at FF; the bad copy fails.
- final-check-cells passes (47.9% of the core, limit 48%; 0.0% SLVT), and its bad copy fails.
- final-scan-sim flushes all 17 chains, and the broken netlist fails.
- final-reset-sim passes, and the netlist with a cut reset fails.
- final-signoff-reset-paths at SS in func: 31 of 31 paths, worst s3_rvalid at 827.9 ps (slack 115.1 ps against
  943 ps; 294.6 ps over the period less the output delay at m0_awvalid). The other corners and modes, and
  check-revisions, had not run.
