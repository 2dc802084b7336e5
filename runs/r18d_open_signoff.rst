r18d: the base's second sign-off run on r18c, with the pending list of commit c53b5d6
====================================================================================

r18c's sign-off run (runs/r18c) failed clocks on clock pin slew at TT and electrical on a stale pending row. The
stale row was removed and the slew miss listed (commit 57e88f3). This run repeats the whole sign-off run on the same
finished database, build/noc_slice/final.odb of r18c, to give the base its verdict with that list. No stage was
rerun. Commit bf43060 then added the clock swap step to the eco stage; on r18c's eco_setup.odb it finds no endpoint
within its 3 ps margin of failing hold at FF and swaps nothing (runs/f04), and the base's eco stamp was rewritten
by hand for the longer input list, so these databases stand for bf43060 as well.

`signoff run signoff/noc_slice.toml -j 6 --record --out build/signoff/noc_slice`, started at 21:26 UTC and ended at
00:56 UTC (12,551 s to the routing check, the last), side by side with f04's sign-off run on 8 jobs and f04's
project checks. It ended:

    SIGNOFF OPEN noc_slice (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Every figure equals r18c's, and the --record left runs/signoff.csv unchanged:

- slack: 48 of 48; setup +10.3 ps at SS, +150.7 at TT, +227.0 at FF in func (shift +213.5, +431.4, +558.0 ps);
  hold +24.6, +15.7 and +3.5 ps in both modes;
- electrical 13 of 13 (worst slew 294.8 ps at SS, as in r18c), ir 2.16% (15.1 mV), power 143.8 mW at TT;
- drc 0 violations (92,148 markers in rules that stock blocks break, not judged), lvs and routing pass,
  1,204,708 um of wire;
- utilisation 47.55%, die 66,339 um2;
- clocks: 14 of 16 items; slew/func/TT and slew/shift/TT fail at 106.45 ps (at most 60) on
  g_egress[1].u_egress.data_low.write_data[7]_reg/CLK, 15 of 40,145 pins, both under the row
  noc_slice:clocks:slew/*/TT of signoff/pending, so the check reads OPEN; clock skew 93.7 ps, port skew 44.2 ps,
  latency 389.0 ps.

The base is not signed off: its one open item is that leaf (runs/r18c, "The slow leaf"), and the mend needs the
tree stage or a routed ECO.
