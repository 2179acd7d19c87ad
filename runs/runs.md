| date | run | level | stage | WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | cells | area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|
| 2026-12-25 | first_synthesis | rrd_redirector | synthesis (depth 32) | | | | | | 11,638 | |
| 2026-12-25 | first_synthesis | rrd_redirector | synthesis (depth 48) | | | | | | 15,925 | |
| 2026-12-25 | rrd_redirector_repair_timing | rrd_redirector | placement, repair_design only | +138.2 | 0 | not kept | 0 | not run | not kept | 3,384 |
| 2026-12-25 | rrd_redirector_repair_timing | rrd_redirector | placement, with repair_timing | +58.2 | 0 | -4.9 | 0 | not run | 17,157 | 3,390 |
| 2026-12-25 | rrd_ordering_rework | rrd_ordering | placement (RTL 1e0ec1e) | +21.9 | 0 | -11.0 | 0 | not run | 62,649 | 10,558 |
| 2026-12-25 | rrd_ordering_rework | rrd_ordering | placement (RTL cbf9070) | +23.3 | 0 | -11.2 | 0 | not run | 58,736 | 9,779 |
| 2026-12-25 | queich_rrd_views | queich_rrd | placement, views by corner (scratch copy) | -124.4 | -1,192.9 | +21.6 | 245 | not run | 14,279 | 42,292 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, scan_en over ordering (scratch copy) | -90.4 | -695.7 | +21.6 | 272 | not run | 14,392 | 42,331 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, pins again, strip blocked (scratch copy) | -87.6 | -571.2 | +21.6 | 354 | not run | 13,922 | 42,294 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, lane regions (scratch copy) | -350.9 | -145,782 | +21.6 | 822 | not run | 16,567 | 42,547 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, pins again, strip blocked | -225.6 | -5,088.5 | +21.6 | 1,058 | not run | 13,421 | 41,614 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, pins again | -59.7 | -333.9 | +21.6 | 0 | not run | 13,411 | 41,630 |
| 2026-12-25 | queich_rrd_front_end | queich_rrd | placement, scan_en in the middle (scratch copy) | -72.8 | -349.0 | +21.6 | 131 | not run | 13,159 | 41,600 |
| 2026-12-25 | queich_rrd_port_register | queich_rrd | placement, flow scan_en split (commit 37e3d81) | -109.1 | -981.3 | | 1,029 edges | not run | | 41,148 |
| 2026-12-25 | queich_rrd_port_register | queich_rrd | placement, port registers ahead of the hash (commit 01550d9) | +71.6 | 0 | -6.4 | 59 edges | not run | 9,172 synthesized | 41,794 |
| 2026-12-25 | queich_rrd_port_register | rrd_redirector | placement (commit 01550d9) | +75.6 | 0 | -4.9 | 1 edge | not run | 15,915 synthesized | 3,377 |
| 2026-12-25 | queich_rrd_port_register | rrd_ordering | placement (commit 01550d9) | +23.6 | 0 | -11.0 | 3 edges | not run | 53,746 synthesized | 9,788 |
| 2026-12-25 | mutants | all levels | bench and mutants (commit 604ac20) | | | | | | redirector 28, ordering 26, top 22 of 30 caught | |
| 2026-12-25 | first_full_pass | rrd_redirector | whole sign-off, run 1 (commit b2fee45): FAIL structure, electrical, gatesim, ir | +41.2 | 0 | +15.0 | 0 | 0 | 15,925 synthesized | 2,555 cells |
| 2026-12-25 | first_full_pass | rrd_redirector | whole sign-off, run 3 (layout of commit 423febf): PASS | +58.5 | 0 | +10.7 | 0 | 0 | 18,060 placed | 2,517 cells |
| 2026-12-25 | first_full_pass | rrd_ordering | whole sign-off, run 2 (layout of commit 423febf): PASS | +59.7 | 0 | +15.0 | 0 | 0 | 59,956 placed | 8,824 cells |
| 2026-12-25 | first_full_pass | queich_rrd | detailed route, 4 um north strip (scratch) | | | | 737 nets over 725 tracks | 15,276 markers | | |
| 2026-12-25 | first_full_pass | queich_rrd | whole sign-off, run 1 (commit 423febf): FAIL equiv, rtl, structure, ir (8.3%) | +76.4 | 0 | +10.8 | 0 | 0 | 9,243 synthesized | |
| 2026-12-25 | first_full_pass | queich_rrd | whole sign-off, run 3 (layout of commit f8dea9e): PASS | +78.1 | 0 | +12.0 | 0 | 0 | 16,116 placed | 2,166 cells |
| 2026-12-25 | first_full_pass | all levels | flat timing, both modes, SS and FF (f8dea9e) | +59.5 | 0 | +10.7 | | | | |
| 2026-12-25 | clean_signoff | all levels | make signoff, clean checkout of 102050b: FAIL in the layouts step (the top's first route came from a netlist synthesized before the partitions' views existed; 348 shorts stopped extraction); the later steps rebuilt the top and gave SIGNOFF PASS at every level, own checks and flat timing pass | +58.5 / +59.7 / +78.1 | 0 | +10.7 / +15.0 / +12.0 | 0 | 0 | 18,060 / 59,956 / 16,116 placed | 2,517 / 8,824 / 2,131 cells |
| 2026-12-25 | refresh_lead_eco | rrd_redirector | ECO, counter held from next_valid (closes a cycle late; dropped) | +51.5 | 0 | +11.0 | 0 | 0 | 182 added, 1.72% changed | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector | ECO with the choice cycle, repair margins 10/10 ps | +10.6 | 0 | +15.6 | 0 | 0 | 203 added | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector | ECO, repair margins 45/10 ps: 223 hold buffers, over 3% | +49.7 | 0 | +15.1 | 0 | 0 | 426 added, 4.75% changed | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector | ECO, repair margins 45/5 ps | +50.3 | 0 | +12.6 | 0 | 0 | 221 added, 2.30% changed | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector | ECO, final (lead starts once no REFpb waits) | +46.2 | 0 | +12.6 | 0 | 0 | 228 added, 2.39% changed | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector_eco | whole sign-off, work tree (commit bc119c0, bench without the lead's runs): FAIL record only (no row yet) | +56.6 | 0 | +12.5 | 0 | 0 | 18,288 placed | 2,543 cells |
| 2026-12-25 | clean_signoff | all levels | make signoff, clean checkout of bc119c0 (ECO steps left out): PASS at every level, own checks and flat timing pass, 133 min | +58.5 / +59.7 / +78.1 | 0 | +10.7 / +15.0 / +12.0 | 0 | 0 | 18,060 / 59,956 / 16,116 placed | 2,517 / 8,824 / 2,131 cells |
| 2026-12-25 | clean_signoff | all levels | flat timing, both modes, SS and FF (clean run of bc119c0) | +59.5 | 0 | +10.7 | | | | |
| 2026-12-25 | refresh_lead_eco | rrd_redirector_eco | whole sign-off with --record, work tree (commit f5d8974): PASS | +56.6 | 0 | +12.5 | 0 | 0 | 18,288 placed, 282 changed in sign-off's count | 2,543 cells |
| 2026-12-25 | refresh_lead_eco | queich_rrd_eco | whole sign-off, work tree (commit f5d8974): FAIL frozen only, the start was the final DEF itself | +78.1 | 0 | +12.0 | 0 | 0 | 16,116 placed | 2,131 cells |
| 2026-12-25 | refresh_lead_eco | all levels | flat timing of the ECO'd tile, both modes, SS and FF (commit f5d8974) | +55.6 | 0 | +12.0 | | | | |
| 2026-12-25 | refresh_lead_eco | queich_rrd_eco | whole sign-off with --record, work tree (commit cafe053): PASS, levels accepts rrd_redirector_eco | +78.1 | 0 | +12.0 | 0 | 0 | 16,116 placed | 2,131 cells |
| 2026-12-25 | release_1_0 | all levels | make signoff with --release and --record, clean checkout of 3b3d6d8: refused at every level (signoff records in a run of its own); layouts built, steps that read sign-off reports failed | | | | | | | |
| 2026-12-25 | release_1_0 | all levels | make signoff with --release, clean checkout of 3b3d6d8: SIGNOFF PASS at rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco and queich_rrd_eco, own checks, eco-share and flat timing pass, 126 min | +58.5 / +59.7 / +78.1 / +56.6 / +78.1 | 0 | +10.7 / +15.0 / +12.0 / +12.5 / +12.0 | 0 | 0 | 18,060 / 59,956 / 16,116 / 18,288 / 16,116 placed | 2,517 / 8,824 / 2,131 / 2,543 / 2,131 cells |
| 2026-12-25 | release_1_0 | all levels | flat timing, frozen and ECO'd tile, both modes, SS and FF (release run) | +59.5 / +55.6 | 0 | +10.7 / +12.0 | | | | |
| 2026-12-25 | release_1_0 | all levels | make signoff with --record, clean checkout of 3b3d6d8: SIGNOFF PASS at all five runs, own checks, eco-share and flat timing pass, runs/signoff.csv written unchanged, 118 min | +58.5 / +59.7 / +78.1 / +56.6 / +78.1 | 0 | +10.7 / +15.0 / +12.0 / +12.5 / +12.0 | 0 | 0 | 18,060 / 59,956 / 16,116 / 18,288 / 16,116 placed | 2,517 / 8,824 / 2,131 / 2,543 / 2,131 cells |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | synthesis, release 1.0 (a26922c) | | | | | | 53,884 | |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | synthesis, attempt 1: link array stored true | | | | | | 49,684 | |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | synthesis, attempt 2: self link in place of link_valid (dropped) | | | | | | 53,659 | |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | synthesis, attempt 3: 16 x 32 tag decoders | | | | | | 48,955 | |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | synthesis, attempt 4: tail clear from the successor flag (commit abe5b9a) | | | | | | 47,972 | |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | placement, die 171.936 x 88.560 (commit abe5b9a) | +23.8 | 0 | | 3 edges | not run | 47,972 synthesized | 9,462 |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | detailed route and routed repair | +47.3 | 0 | +12.0 | 0 | 0 | | 9,620 |
| 2026-12-25 | rrd_ordering_area | queich_rrd | placement, die 467.856 x 168.480 | +56.3 | 0 | | | not run | 9,188 synthesized | 40,758 |
| 2026-12-25 | rrd_ordering_area | queich_rrd | detailed route and routed repair | +56.2 | 0 | +10.9 | 0 | 0 | | 40,991 |
| 2026-12-25 | rrd_ordering_area | rrd_ordering | whole sign-off with --record, work tree (layout of 3c67ee9): PASS (exceptions check 3,969 s) | +58.0 | 0 | +11.1 | 0 | 0 | 53,474 placed | 8,446 cells |
| 2026-12-26 | release_1_1 | all levels | make signoff with --record, clean checkout of 3c67ee9: SIGNOFF PASS at rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco and queich_rrd_eco; own checks, eco-share and flat timing pass; 152 min | +58.5 / +58.0 / +69.1 | 0 | +10.7 / +11.1 / +10.9 | 0 | 0 | 18,060 / 53,474 / 15,673 placed | 2,517 / 8,446 / 2,076 cells |
| 2026-12-26 | release_1_1 | all levels | flat timing, frozen and ECO'd tile, both modes, SS and FF (record run of 3c67ee9) | +57.9 / +55.6 | 0 | +10.7 / +10.9 | | | | |
| 2026-12-26 | ordering_mutant_survivors | rrd_ordering | lockstep bench with the pairs phase, survivors as drawn (seeds 1 to 10): 19, 93, 94 and top 3 caught at 10 of 10, top 29 at 7 of 10; seeds 1 to 40 without a mutant identical to release 1.0 | | | | | | | |
| 2026-12-26 | release_1_1 | all levels | make signoff with --release, clean checkout of 4410534: SIGNOFF PASS at rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco and queich_rrd_eco, record check passes at all five, every figure equal to the record run; own checks, eco-share and flat timing pass; 156 min; hand-off gathered from its build | +58.5 / +58.0 / +69.1 | 0 | +10.7 / +11.1 / +10.9 | 0 | 0 | 18,060 / 53,474 / 15,673 placed | 2,517 / 8,446 / 2,076 cells |
| 2026-12-26 | drain_starvation | rrd_redirector (ECO) | make redirector-starvation, seeds 1 to 3, directed bench on the patched redirector: worst clean waits 144n slots at n = 1 to 16, 159 cycles at n = 1 (bounds 144n and 160n); failing cases (no starvation rule, bounds cut to 143 slots and 158 cycles) fail | | | | | | | |
| 2026-12-26 | grade_1ghz | rrd_redirector_g1000 | placement, product recipe at 1.000 ns | +46.4 | 0 | | | | | |
| 2026-12-26 | grade_1ghz | rrd_ordering_g1000 | placement, product recipe at 1.000 ns: free supply pick, head pickers, chain and allocation inputs fail; 16.9% SLVT, 66.3% utilization | -164.1 | -75,747 | | | | | |
| 2026-12-26 | grade_1ghz | rrd_ordering_g1000 | placement, repair at high effort (runs 1 to 3 of the specification): best -53.9 ps with 28.3% SLVT, over the limit | -53.9 | | | | | | |
| 2026-12-26 | grade_1ghz | rrd_ordering_g1000 | placement, prefix picks (Sklansky), scan flops of every threshold, SLVT share held to 24% (23.9%), allocation inputs at 200 ps; 65.3% utilization | +6.5 | 0 | | | | 48,870 synthesized | |
| 2026-12-26 | grade_1ghz | rrd_ordering_g1000 | routed (flow), port buffers kept; 23.6% SLVT, 67.6% utilization | +14.3 | 0 | +13.9 | | 0 | 56,870 routed | |
| 2026-12-26 | grade_1ghz | rrd_redirector_g1000 | whole sign-off run, work tree (layout of 924a39d): every check but record passes | +44.5 | 0 | +14.2 | 0 | 0 | 18,928 placed | 2,578 um2 cells |
| 2026-12-26 | grade_1ghz | queich_rrd_g1000 | routed (flow), product settings: allocation inputs -54.0 ps at global routing, release outputs after hold buffers | -34.8 | -2,276 | | | 0 | | |
| 2026-12-26 | grade_1ghz | queich_rrd_g1000 | routed (flow), allocation registers beside the ordering partition's pins | +12.3 | 0 | +9.8 | | 0 | | |
| 2026-12-26 | grade_1ghz | rrd_ordering_g1000 | whole sign-off run, work tree (layout of 7fef181): every check but record passes | +21.6 | 0 | +13.8 | 0 | 0 | 56,870 placed | 8,793 cells |
| 2026-12-26 | grade_1ghz | rrd_redirector_g1000, rrd_ordering_g1000 | make signoff-g1000 with --record, clean checkout of 2b5715e: SIGNOFF PASS at both partitions (the tile was still running) | +44.5 / +21.6 | 0 | +14.2 / +13.8 | 0 | 0 | 18,928 / 56,870 placed | 2,578 / 8,793 cells |
| 2026-12-26 | grade_1ghz | queich_rrd_g1000 | top stages with the released pins held: global routing stopped, 1,289 overflowing tracks under the ordering partition | +34.8 (tree) | | | | | | |
| 2026-12-26 | grade_1ghz | queich_rrd_g1000 | released pins held, channel under the ordering partition at 40% cell density: routed with no violation (flow) | +10.5 | 0 | +12.1 | 0 | 0 | 16,412 placed | |
| 2026-12-26 | grade_1ghz | rrd_redirector_g1000, rrd_ordering_g1000, queich_rrd_g1000 | make signoff-g1000 with --record, clean checkout of 1088dce: SIGNOFF PASS at all three, own checks and flat timing pass, 173 min | +44.5 / +21.6 / +45.2 | 0 | +14.2 / +13.8 / +11.2 | 0 | 0 | 18,928 / 56,870 / 16,412 placed | 2,578 / 8,793 / 2,153 cells |
| 2026-12-26 | grade_1ghz | rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco, queich_rrd_eco | make signoff with --record, clean checkout of 1088dce: SIGNOFF PASS at all five with release 1.1's figures, own checks, eco-share and flat timing pass, 221 min; 34 built files equal 1.1's | +58.5 / +58.0 / +69.1 / +56.6 / +69.1 | 0 | +10.7 / +11.1 / +10.9 / +12.5 / +10.9 | 0 | 0 | | |
| 2026-12-26 | grade_1ghz | rrd_redirector_g1000, rrd_ordering_g1000, queich_rrd_g1000 | make signoff-g1000 with --release, clean checkout of a6d036d: SIGNOFF PASS at all three under the release bars, own checks and flat timing pass, every figure as recorded, 133 min; tile mutants 27 of 30 by the locked bench | +44.5 / +21.6 / +45.2 | 0 | +14.2 / +13.8 / +11.2 | 0 | 0 | 18,928 / 56,870 / 16,412 placed | 2,578 / 8,793 / 2,153 cells |
| 2026-12-26 | grade_1ghz | rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco, queich_rrd_eco | make signoff with --release, clean checkout of a6d036d: SIGNOFF PASS at all five under the release bars with release 1.1's figures, own checks, eco-share and flat timing pass, 179 min; 34 built files equal 1.1's | +58.5 / +58.0 / +69.1 / +56.6 / +69.1 | 0 | +10.7 / +11.1 / +10.9 / +12.5 / +10.9 | 0 | 0 | | |
| 2026-12-27 | flat_timing_check | rrd_redirector, rrd_ordering, queich_rrd, rrd_redirector_eco, queich_rrd_eco | make signoff (no flags), fresh clone of 0bffac7 on a machine without a build: SIGNOFF PASS at all five with release 1.2's figures, no failed step, about 129 min | +58.5 / +58.0 / +69.1 / +56.6 / +69.1 | 0 | +10.7 / +11.1 / +10.9 / +12.5 / +10.9 | | | 18,060 / 53,474 / 15,673 / 18,288 / 15,673 placed | |
| 2026-12-27 | flat_timing_check | rrd_redirector_g1000, rrd_ordering_g1000, queich_rrd_g1000 | make signoff-g1000 (no flags), fresh clone of 0bffac7, side by side with the above: SIGNOFF PASS at all three with release 1.2's figures, no failed step, about 112 min | +44.5 / +21.6 / +45.2 | 0 | +14.2 / +13.8 / +11.2 | | | 18,928 / 56,870 / 16,412 placed | |
| 2026-12-27 | flat_timing_check | all levels | flat timing at 530f472 (SRAMs at 10%, every level's slack compared with zero) on the databases above: frozen / ECO'd / 1 GHz grade, both modes, SS and FF, all pass | +56.6 / +55.6 / +13.4 | 0 | +10.7 / +10.9 / +11.2 | | | | |
