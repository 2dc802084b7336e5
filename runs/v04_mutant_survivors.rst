v04: survivors of the default mutant draw
=========================================

`signoff run signoff/noc_slice.toml -j 3 --only lock,design,bench,mutants` on the RTL and bench of commit cf97627
(RTL of a39952f) passed lock, design, bench and mutants, and a second run with `--only lock,design,bench,coverage`
passed coverage. The default draw caught 29 of 30 mutants in all and 18 of 20 in control logic, the figures of v01
to v03. Three mutants survived:

    survivor 9 (all): rtl/noc_sram_128x64.sv:17: g_egress[0].u_egress.data_high.scan_en stuck at 0 in '!scan_en', in the logic of g_row[2].u_reorder.low_bank.write_gated
    survivor 91 (control): rtl/noc_reorder.sv:452: bit 3 of 'slot_written[s]' stuck at 0 in '!slot_written[s][beat]', in the logic of g_row[1].u_reorder.slot_resp
    survivor 100 (control): rtl/noc_apb_bridge.sv:127: u_apb_bridge.launch inverted as the condition of 'if (launch) begin', in the logic of u_apb_bridge.held_wdata

They are the three survivors described in v01. Each was traced again to the condition under which the mutant
changes a value, to find out whether a new round could reach it. None could, so the bench is unchanged and all three
stay open.

Causes
------

Survivor 91 sits on slot 9 of port 1 (the mutated net is `g_row[1].u_reorder.slot_written[9]` in the mutant
netlist). The store of a beat's RRESP writes entry 3 of the slot on every arrival while bit 3 of slot_written is
low. Bit 3 rises with the fourth beat, so the correct RTL also writes entry 3 on beats 0 to 3, and the last of them
leaves the fourth beat's response there. With the mutant, entry 3 is written on later arrivals as well. A slot
holds at most four beats, and slot_written is cleared in the table write one cycle after the slot is allocated
again, long before the new sub-request's first beat can return. The mutant therefore differs only when a fifth beat
arrives for one downstream ID, which the controller requirements exclude (every AR gets exactly AxLEN + 1 R beats,
and a response carries the ID of an outstanding transaction). A controller that broke that rule would also make the
correct RTL write the extra beat's data over beat 2 of the slot, so no check of such a round could follow from the
specification.

Survivor 100 lets held_wdata load apb_pwdata on every apb_clk edge except the launch edge. At launch it keeps the
value of the setup cycle, and it follows the pins for the rest of the access and after it. The noc_clk side takes
held_wdata only on accept, which falls after launch and before the served phase returns, so always within the access
phase. APB keeps PWDATA stable from the setup phase to the end of the access phase, and the register file ignores the
data of a read, so the value taken is the same with and without the mutant. The bench's APB driver already changes
PWRITE, PADDR and PWDATA in every idle cycle, which is as far as a legal master can go.

Survivor 9 lets the low array of port 2's reorder unit be written while scan_en is high. In the RTL scan_en reaches
only the SRAM enables, so a round could raise it while a beat is written and expect the stale word on R. Such a round
could not pass at gate level. On the final netlist scan_en selects the scan input of every flop, so the slice's state
is lost in that cycle, and if the gate simulation holds scan_en low as the `[[inserted]]` entry says, the netlist
writes the word as the mutant does. After a shift cycle and a reset, no word of the array is read before it
is written again, so the suppressed write cannot be seen either. scan_en high with test_mode low is also no mode of
the slice (integration notes, Scan).

Reach of the conditions
-----------------------

To separate "not reached" from "reached but not checked", the two conditions were counted in a copy of the RTL kept
outside the repository. In the copy, rtl/noc_reorder.sv prints every arrival at a slot whose bit 3 of slot_written
is already set (any port, any slot) and counts the fourth beats, and rtl/noc_apb_bridge.sv keeps a second copy of
the write data with the mutant's enable and prints a difference at every write accept. The bench was built with
Verilator from the copy and the unchanged tb/, and each of the 12 runs was made with the bench check's arguments
(`+verilator+seed+1 +test=... +period_ns=0.943`). All 12 passed.

=====================  ===========  ============  ============  ==================
run                    fourth beat  fifth beat    write access  held data differs
=====================  ===========  ============  ============  ==================
test=workload          2368         0             0             0
test=order             589          0             0             0
test=random, seed=1    359          0             20            0
test=random, seed=2    350          0             20            0
test=errors            238          0             0             0
test=reset             226          0             9             0
test=exhaust           119          0             0             0
test=sameline          26           0             0             0
test=wstall            5            0             2             0
test=apb               4            0             60            0
test=qos               0            0             30            0
test=latency           0            0             0             0
=====================  ===========  ============  ============  ==================

Over 4,284 fourth beats and 141 register writes, neither condition arose. scan_en is tied low in the bench, so
survivor 9's condition was not counted.

Figures
-------

=============================  ====  ==========
figure                         goal  cf97627
=============================  ====  ==========
bench runs, all passing        12    12
bench time (s)                 40    15.0
mutants caught, all            85%   29 of 30
mutants caught, control logic  70%   18 of 20
lines covered                  90%   99.8%
branches covered               90%   99.8%
=============================  ====  ==========

The bench time is the sum of the Verilator wall times of the 12 runs in the mutant run. Coverage misses only
rtl/noc_apb_bridge.sv lines 116 and 117 (the fault set while an access waits through a noc_clk reset).

Not run: the second draw (`--seed 2`), whose age-bit survivor of v03 still waits for a test, and the gate
simulation, which needs the netlists of the flow. No round was written for a survivor, so no damaged copy of the RTL
was needed to show a new check failing.
