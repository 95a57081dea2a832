run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
part-synth-1,2026-12-24,rgr_part,synthesis,-28,,,,,28885,6671.5,first synthesis of the partition RTL at full size; estimate misses by 28 ps on lane_rsp_valid into the lane data clock gate
part-place-1,2026-12-24,rgr_part,placement,18.2,0,-8.2,,,33700,7436.6,first placement; utilization 61.5% under the 64% target; repair grew the scan netlist by 3% and taps took 2%
part-place-2,2026-12-24,rgr_part,placement,11.8,0,-9.4,,,33680,7439.7,growth allowance set from part-place-1; utilization 63.8%; signal layers held to M6; a trial clock tree shows the lane clock gate enables 71 ps late
part-synth-2,2026-12-24,rgr_part,synthesis,1,,,,,27814,6652.5,RTL with the lane pins feeding plain registers and the data gate enabled by outstanding reads; the estimate meets 833 ps
part-place-3,2026-12-24,rgr_part,placement,48.4,0,-9.9,0,,32527,7430.8,placement of part-synth-2 at 63.4% utilization; a trial clock tree leaves 28.6 ps with no repair; global routing in a scratch session ends with no overflow
part-place-4,2026-12-24,rgr_part,placement,44.5,0,-9.9,0,,32535,7439.0,same netlist as part-place-3 with the placement stage on plain OpenROAD commands; scan_en buffered with its case analysis lifted during repair; global route after placement ends with no overflow
part-place-5,2026-12-24,rgr_part,placement,51.3,0,-9.9,0,,32538,7433.2,M5 supply straps at 1.8 um in place of 5.4 um; estimated static drop from 1.24% to 0.54% against the partition's 0.6%
part-place-6,2026-12-24,rgr_part,placement,53.7,0,-9.6,0,,32582,7417.0,RTL with clock gates in the reorder buffer (27807 cells); a trial clock tree leaves 25.6 ps with no repair; estimated static drop 0.39%
top-synth-1,2026-12-24,rgr_top,synthesis,1,,,,,31634,48404.3,first synthesis of the top RTL with the partition as a box without timing; 5178 registers; the estimate meets 833 ps
top-synth-2,2026-12-24,rgr_top,synthesis,5,,,,,32611,77723.0,top RTL with one-hot bank requests and the partition's first slow view; 5266 registers; 18.2% LVT and 1.1% SLVT
top-place-1,2026-12-24,rgr_top,placement,-507.3,-373475.6,,,,,,first placement; registers fenced in group regions pushed all other logic into the north channel; bank read path to partition 3 at -273.1 ps
top-place-2,2026-12-24,rgr_top,placement,-1150.6,-828190.2,,,,,,read mux and grant logic traced into the group fences; repair buffers joined their drivers' fences and long wires folded back into them
top-place-3,2026-12-24,rgr_top,placement,-850.7,-763036.3,,,,,,fence members released after global placement; the legalizer then kept every cell out of the empty regions
top-place-4,2026-12-24,rgr_top,placement,-13.0,-51.6,,0,,,,free global placement with column regions drawn after it; bank read path +64.4 ps on M6 and M7; router forecast 364517 faults at repeater clusters
top-place-5,2026-12-24,rgr_top,placement,-47.7,-2703.5,,0,,49765,100070.0,crossing nets on M4 to M7 and a second repair pass; new partition views; bank read path -27.5 ps; router forecast 29477 faults (will route)
part-cts-1,2026-12-24,rgr_part,clock tree,17.9,0,5.3,,,35638,7727.0,lane data minimum from the bank's clock to output; 1398 hold buffers in place of 2933; port buffers on every port; core grown for 64% at the end
part-route-1,2026-12-24,rgr_part,final,17.9,0,7.8,0,0,36465,7777.0,routed on M2 to M6 with no router violation; ECO stage added 14 hold buffers on 28 nets; utilization 63.6%; lane data 27.6 ps from pin to register
part-signoff-1,2026-12-24,rgr_part,sign-off,15.9,0,7.2,0,0,33656,7695.4,whole sign-off of part-route-1: 25 checks pass; gatesim and mutants fail on the top testbench and stand in signoff/pending
top-place-6,2026-12-24,rgr_top,placement,-214.6,-46663.8,,,,,104942.0,partition views from its routed database; cells leave the column regions during the second repair; ideal clocks count the partitions' internal latency at launch; bank read path -130.9 ps
top-cts-1,2026-12-24,rgr_top,clock tree,-423.6,-1545029.6,-217.0,,,,105985.0,a buffer on each bank's clock pin; clock buffers pushed out of the column regions to the north channel; 800 ps slews and 825 ps of skew
top-cts-2,2026-12-24,rgr_top,clock tree,-367.4,-1206855.1,-268.1,,,,106176.0,banks and partitions on the clock net; buffers still pushed out of the regions; 789 ps of skew
top-cts-3,2026-12-24,rgr_top,clock tree,-211.9,-140587.6,6.4,,,73879,105010.0,cells leave the regions while the tree and repairs legalize; latency 302 to 463 ps and 161 ps of skew; hold met at slow and fast; SLVT 22.6%; bank read path -183.0 ps
top-route-1,2026-12-24,rgr_top,route,-280.7,-149511.6,6.2,0,2294,84233,106085.0,repair on global routes; fast setup +46.0 ps; SLVT 36.4% after repair; bank read path -273.8 ps; router leaves 2294 faults; no extraction; 2.58 million fillers
top-route-2,2026-12-24,rgr_top,route,-415.1,-315742.7,7.1,0,2711,85627,106533.0,same as top-route-1 with SLVT barred from repair on global routes; SLVT 2.4%; fast setup -15.2 ps; not kept
top-signoff-1,2026-12-24,rgr_top,sign-off,-248.8,,-54.1,0,2294,84233,106085.0,whole sign-off of top-route-1: setup -248.8 ps func and off at SS and -38.7 ps at TT with FF met; shift reset paths -4.92 ns and hold -54.1 ps; bench does not build; drc lvs routing fail at the router's faults
top-place-6,2026-12-24,rgr_top,placement,-222.2,-10305.8,,0,,71996,,renewed partition views with 120 ps at their clock pins; crossing nets on M6 and M7 and repair priced for speed; bank read path +9.2 ps; SLVT 33.5% over the 25% target; not committed as the flow
top-place-7,2026-12-24,rgr_top,placement,42.7,0,,0,,,106116.0,RTL with the group read register and registered partition control; fanout bounded to 24 in placement; router forecast 24354 first-pass faults (will route)
top-cts-4,2026-12-24,rgr_top,clock tree,10.2,0,17.8,,,,106322.0,partition clock pins at 202 to 297 ps and registers up to 555 ps; fast hold +6.4 ps; SLVT 10.1%
top-route-3,2026-12-24,rgr_top,route,-7.5,-7.5,6.6,0,2582,,107571.0,repair on global routes; one end (err_seen[6]) fails; SLVT 19.2%; router faults where pin channels cross the bank-row gap in groups 1 and 2 and at the partitions' north edges; not extracted
part-route-2,2026-12-24,rgr_part,final,11.6,0,8.2,0,0,37387,7830.0,pins four M5 tracks apart (0.192 um) and 0.288 um deep on both edges with the same regions; all 714 north pins fit; no overflow at placement; ECO stage added 32 hold buffers; lane data 22.1 ps from pin to register; utilization 64.0%
part-signoff-2,2026-12-24,rgr_part,sign-off,9.8,0,7.8,0,0,34578,7748.2,whole sign-off of part-route-2: SIGNOFF PASS with 27 checks passed; gatesim passes on both netlists and mutants catch 27 of 30; the partition's pending rows taken out
top-route-4,2026-12-24,rgr_top,route,-33.9,-641.2,5.8,0,46,,107786.0,rows cut where pin channels cross the bank-row gap; partition tap cell at the top; grid fixes; 46 end-of-line faults at the west edge's M4 ports beside the M5 strap vias; not extracted
top-route-5,2026-12-24,rgr_top,route,-12.9,-12.9,2.8,0,0,,107580.0,M5 straps from 2.7 um; router closes with no fault; extracted slow setup -12.9 ps at one head order register; SLVT 18.2%
top-signoff-2,2026-12-24,rgr_top,sign-off,1.6,0,5.5,0,0,95636,200952.6,"whole sign-off of top-route-5: 25 checks pass with every timing item met; gatesim (bench judged scan shifting as the RTL), crossings (scan_in in operation), electrical (six port buffers) and ir (6.1% VDD and 32.5% VDD_SW) fail"
part-signoff-3,2026-12-24,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,whole sign-off of part-route-2 with the register files counted at 1.5 mW (their Liberty power groups left out): SIGNOFF PASS with 28 checks; power 35.8 mW; IR 0.38%; outline goal met
top-route-6,2026-12-24,rgr_top,route,-2.1,-2.1,6.5,0,1,,107494.0,"new grid (bump mesh on M8 and M9, M7 pairs over the partitions, 8 um bands every 24 um); one M8 spacing fault on VSS from leftover channel vias; own extraction"
top-route-7,2026-12-25,rgr_top,route,11.5,0,6.5,0,0,,107497.0,leftover channel vias removed with their M8 piece; ECO setup margin 10 ps; no router fault; SLVT 18.1%; own extraction
top-grid-1,2026-12-24,rgr_top,power grid,,,,,,,,"own analysis of the grid stage: VDD_SW 228 mV reproduced; new grid with the macros at the specification's power gives VDD_SW 1.64%, VSS 1.59% (1.62% with placed cells), VDD 1.53%"
top-route-8,2026-12-25,rgr_top,route,,,,0,1120,,,via stacks copied onto the outer rails of the north and south rows crowd the edge ports; 1120 router faults; not used
top-route-9,2026-12-25,rgr_top,route,21.8,0,5.4,0,0,,107544.0,outer two rows at each edge taken out before the grid; rclk chain ends on a non-synchronizer member; no router fault; SLVT 19.9%; own extraction
top-ir-3,2026-12-25,rgr_top,sign-off,,,,,,,,"partial run (power, ir, crossings) of top-route-9: VDD 1.74%, VDD_SW 1.66%, VSS 1.59% against 1.8%; crossings pass; failed only on the stale pending rows"
handoff-1,2026-12-25,both,hand-off,10.0,0,0.4,,,,,views of part-route-2 and top-route-9 read back in fresh sessions; pins of abstract and model agree; top timed with the partition's models equals flat; UPF read by the layout tool; each reader failed on its bad input
top-signoff-6,2026-12-25,rgr_top,sign-off,,,-1.3,0,0,,200952.6,whole sign-off of top-route-9 ended during ir: every reported check passed (DRC and LVS on the new grid among them) but hold at scan_in[34] by 1.3 ps; the ECO stage had picked the port reference register on unextracted latencies
top-route-10,2026-12-25,rgr_top,route,12.8,0,8.1,0,0,,,hold stage with the fast corner alone and parasitics read before the constraints: 51 ends padded to 8 ps (7 delay cells and 45 resized); 104 nets routed again with no fault; own extraction
handoff-2,2026-12-25,both,hand-off,10.0,0,6.4,,,,,views of part-route-2 and top-route-10 read back again; fast hold of the top +6.4 ps with the partition's models and flat; readers failed on their bad inputs
ci-2,2026-12-25,both,ci,,,,,,,,"fresh clone at 8d2e98e with an empty environment: bench, full flow, early sign-off, layout checks, floorplan and scan checks and equivalence of both levels pass in 160 min 11 s"
part-signoff-4,2026-12-25,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,make signoff from a clean checkout at 8d2e98e: SIGNOFF PASS with 28 checks
top-signoff-7,2026-12-25,rgr_top,sign-off,41.9,0,6.2,0,0,94895,200952.6,make signoff from a clean checkout at 8d2e98e on top-route-10: 28 checks pass; the goal outline_aspect errs since its locked formula names figures the sign-off does not measure (die 633.96 x 316.98 um); listed in signoff/pending
flow-fold-1,2026-12-25,both,gds,,,,,,,,layout scripts folded at 2104132 and 9784469: every stage's DEF of both levels byte for byte that of part-route-2 and top-route-10; GDS the same apart from dates
ci-3,2026-12-25,both,ci,,,,,,,,fresh clone at 1506ad0 with an empty environment: failed after 19 min; PATH was not exported so the sign-off's children found no layout tool and an older Verilator that stops on the bench
ci-4,2026-12-25,both,ci,,,,,,,,"fresh clone at 3d44f51 with an empty environment and three lanes side by side: bench, full flow, early sign-off, layout checks, floorplan and scan checks and equivalence of both levels pass in 138 min 16 s"
part-signoff-5,2026-12-25,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,release 1.0: make signoff with the release bars from a clean checkout at 1506ad0: SIGNOFF PASS with 29 checks (record included)
top-signoff-8,2026-12-25,rgr_top,sign-off,41.9,0,6.2,0,0,94895,200952.6,release 1.0 at 1506ad0 with the release bars: 29 checks pass; the goal outline_aspect fails since a release allows no open item and its locked formula names figures the sign-off does not measure; make checks and make handoff pass in the same folder
bench-checks-1,2026-12-25,both,function,,,,,,,,bench checks bound into the design on the final databases: partial sign-off runs pass bench coverage gatesim mutants at both levels; partition mutants 29 of 30 and 19 of 20 (survivors 8 and 109 caught); the top's figures recorded with the corrected outline goal (outline_aspect 2)
part-signoff-6,2026-12-25,rgr_part,sign-off,,,,,,,,first release attempt from a clean checkout at 394adcc: FAIL on design (bench/inside: the bench's binds reach inside the design) after 19 min; the top was not reached; the CI run beside it failed the same check and was stopped
ci-6,2026-12-25,both,ci,,,,,,,,"fresh clone at 4d1589d (release 1.0.1) with an empty environment beside the release run: bench, full flow, early sign-off, layout checks, floorplan and scan checks and equivalence of both levels pass in 125 min 49 s"
part-signoff-7,2026-12-25,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,release 1.0.1: make signoff with the release bars from a clean checkout at 4d1589d: SIGNOFF PASS with 29 checks (record included); mutants 27 of 30
top-signoff-9,2026-12-26,rgr_top,sign-off,41.9,0,6.2,0,0,94895,200952.6,release 1.0.1 at 4d1589d with the release bars: SIGNOFF PASS with 30 checks (goals with outline_aspect 2 and record included); make checks and make handoff pass in the same folder
release-2,2026-12-26,both,release,,,,,,,,"release 1.0.1 (tag release-1.0.1) from a clean checkout at 4d1589d: both levels SIGNOFF PASS with the release bars in 170 min; checks, handoff and its self-test pass; final DEFs byte for byte part-route-2's and top-route-10's"
reset-eco-1,2026-12-26,rgr_top,eco,-212.7,-629.8,20.4,,0,94926,,release 1.1 ECO stage on top-route-10: copy of the reset bypass mux and RVT BUFx6f repeaters every 50 um; north ports miss setup by up to 213 ps; scan_mode slew 350.9 ps over its limit
reset-eco-2,2026-12-26,rgr_top,eco,-30.7,-1489.1,20.4,,0,94916,,branch from the rst_clk_n root with SLVT BUFx12f repeaters on M5-M7 and SLVT port gates: ports meet but the first repeater's 125 um wire on the root made the reset tree 58 ps later
reset-eco-3,2026-12-26,rgr_top,eco,9.5,0,7.4,,0,94917,,"repeater beside the root: every touched path meets at both corners (own extraction); 23 cells added, 1 removed, 0 moved, 42 nets routed again, 0 router and antenna violations"
eco-record-1,2026-12-26,rgr_top_eco,sign-off,40.3,0,6.2,,,,,"partial run of the ECO configuration with --record (18 checks pass, frozen with the removed take gate listed); no routing check and no partition run beside it, so its record lacks the wire length and counts no partition power"
release-3,2026-12-26,both,release,,,,,,,,first release 1.1 attempt from a clean checkout at 0ba640d: partition SIGNOFF PASS with the release bars; top stopped since its record lacked the wire length and the partitions' power; --release --record is refused by the sign-off
ci-7,2026-12-26,both,ci,,,,,,,,"fresh clone at 0ba640d (release 1.1's ECO in the flow) with an empty environment: bench on the ECO configuration, full flow with the ECO stage, router reports, early sign-off, layout checks, floorplan and scan checks and equivalence of the partition and the ECO'd top pass in 114 min 37 s"
part-signoff-8,2026-12-26,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,working build at f12a61a with --record: SIGNOFF PASS with 28 checks; its record rows unchanged
top-eco-signoff-1,2026-12-26,rgr_top_eco,sign-off,40.3,0,6.2,0,0,94917,200952.6,release 1.1's ECO'd top in the working build with --record: SIGNOFF PASS with 30 checks (frozen: 23 added 1 removed 0 moved 50 nets rerouted); make checks and make handoff pass in the same build; no release bars
top-slack-1,2026-12-26,rgr_top,sign-off,41.9,,6.2,,,,,release 1.0.1's configuration on top-route-10's final database with --only slack in the working build at 73ee5c1: slack of each mode and corner before the ECO (release-4's table)
part-signoff-9,2026-12-26,rgr_part,sign-off,9.8,0,7.8,0,0,34578,12721.0,release 1.1: make signoff with the release bars from a clean checkout at 73ee5c1: SIGNOFF PASS with 29 checks (lock and record included)
top-eco-signoff-2,2026-12-26,rgr_top_eco,sign-off,40.3,0,6.2,0,0,94917,200952.6,release 1.1 at 73ee5c1 with the release bars: SIGNOFF PASS with 31 checks (lock frozen goals and record included; 23 cells added 1 removed 0 moved 50 nets rerouted); make checks make handoff and its self-test pass in the same folder
release-4,2026-12-26,both,release,,,,,,,,release 1.1 at 73ee5c1 (tag release-1.1): both levels SIGNOFF PASS with the release bars from a clean checkout; make checks and make handoff pass in the same folder; 187 min beside ci-8
ci-8,2026-12-26,both,ci,,,,,,,,fresh clone at 73ee5c1 (release 1.1) with an empty environment: passes in 116 min 34 s beside the release run release-4
ci-9,2026-12-26,both,ci,,,,,,,,"fresh clone at 73ee5c1 (release 1.1) with an empty environment, alone on the machine: passes in 102 min 53 s; the top's layout checks take 90 min, of which the constraint audits wait 48 min for the timing sessions and then run 14 min a mode"
repair-bench-1,2026-12-27,both,bench,,,,,,,,the repair's bench cases: credits/fairness and reset_clk/read_answer fail on release 1.1's RTL at both lane counts and pass on release 1.2's; bench and bench-lanes2 and bench-verilator pass
part-route-3,2026-12-27,rgr_part,final,11.2,0,8.1,0,0,34230,7805,release 1.2 RTL (the pick holds a grant to the bypass source) with the register files' check derate: the partition laid out anew in 75 s; one site wider (141.966 um) at 64% utilization; eco stage 14 hold buffers
top-route-11,2026-12-27,rgr_top,final,11.2,0,8.4,0,0,93467,107519,the top laid out anew from the RTL with release 1.1's port gates; read data without reset; the banks' check derate; link ports placed by the partition pin of their name; eco stage routed 976 nets again and the hold stage 24
part-timing-1,2026-12-27,rgr_part,sign-off,,,,,,,,partial run of the timing checks on part-route-3 with the register files' check derate: sdc constrained exceptions corners parasitics slack clocks electrical pass
top-timing-1,2026-12-27,rgr_top,sign-off,,,,,,,,partial run of the timing checks on top-route-11 in the working build: stopped unfinished once release-5 had started the same checks
part-signoff-10,2026-12-27,rgr_part,sign-off,8.8,0,7.5,0,0,34230,12725.8,release-5: whole sign-off with --record from a clean checkout at 8fbe61a: SIGNOFF PASS with 28 checks
top-signoff-10,2026-12-27,rgr_top,sign-off,18.0,0,8.2,0,0,93467,200952.6,release-5: SIGNOFF FAIL: 28 checks pass and ir fails on VDD at 1.893% (limit 1.8%) at one row end between banks 0 and 1 of group 2; VDD_SW 1.66% and VSS 1.75%
release-5,2026-12-27,both,release,,,,,,,,release 1.2 at 8fbe61a from a clean checkout with --record: partition SIGNOFF PASS and top SIGNOFF FAIL on its VDD drop; checks and handoff pass; final DEFs byte for byte the working build's; a first attempt at eae7b81 stopped on the partition's design check (13 bench runs where 12 are allowed)
ci-10,2026-12-27,both,ci,,,,,,,,fresh clone at 8fbe61a with an empty environment beside release-5: passes in 130 min 22 s
part-signoff-11,2026-12-27,rgr_part,sign-off,8.8,0,7.5,0,0,34230,12725.8,release-5 folder at 2674357 (RTL and flow of 8fbe61a): make signoff-part with the release bars: SIGNOFF PASS with 29 checks; record 18 of 18 and lock compared
ir-fix-1,2026-12-27,rgr_top,sign-off,16.9,0,8.0,0,0,,107595,"one more VDD strap on M7 33 um past each bump column (a scratch copy of 8fbe61a, not committed): the top laid out again and --only ir: VDD 1.50% where top-signoff-10 read 1.893%; the partitions' current left out, so VSS was not judged"
top-route-12,2026-12-27,rgr_top,final,16.9,0,8.0,0,0,94252,107595,the top laid out from the RTL at 754341d with a third VDD strap on M7 every 48 um; the same DEF as ir-fix-1's copy and CI's; M7 tracks free of wires and straps 40.8%
part-signoff-12,2026-12-27,rgr_part,sign-off,8.8,0,7.5,0,0,34230,12725.8,release-6: whole sign-off with the release bars from a clean checkout at 754341d: SIGNOFF PASS with 29 checks; final DEF byte for byte part-signoff-10's
top-signoff-11,2026-12-27,rgr_top,sign-off,17.1,0,7.9,0,0,94252,200952.6,release-6: whole sign-off with the release bars on top-route-12: SIGNOFF PASS with 30 checks; static drop VDD 1.50% VDD_SW 1.66% VSS 1.61%; record 21 of 21
release-6,2026-12-27,both,release,,,,,,,,release 1.2 at 754341d from a clean checkout with --release: both levels SIGNOFF PASS; 235 min with the checks; checks and handoff with its self-test pass
ci-11,2026-12-27,both,ci,,,,,,,,fresh clone at 754341d with an empty environment beside release-6: passes in 148 min 36 s
