run,rtl,stage,queues_per_port,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_first,5154925,synthesis,8,65432,0.20,,,,,1272006,first synthesis of the complete RTL; slack is the synthesis estimate of the layout
synth_q4,5154925,synthesis,4,51697,0.03,,,,,1048062,queue-count trial; slack is the synthesis estimate
synth_q5,5154925,synthesis,5,54403,0.33,,,,,1096093,queue-count trial; slack is the synthesis estimate
synth_q6,5154925,synthesis,6,57609,0.20,,,,,1149380,queue-count trial; slack is the synthesis estimate
synth_q7,5154925,synthesis,7,61248,0.27,,,,,1209320,queue-count trial; slack is the synthesis estimate
placed_first,5154925,placement,8,,-0.613,-0.794,-0.622,2311,,1661867,gate list facing down on top of the stream table; ideal clocks; overflow in tracks at global route
placed_list_north,5154925,placement,8,,0.438,0.000,-0.624,1994,,1662544,gate list turned to face north; ideal clocks
placed_west_pins,5154925,placement,8,83414,-1.651,-72.465,-0.600,1769,,1662567,parser pins held south of the north row; ideal clocks
cts_first,5154925,clock tree,8,,0.700,0.000,0.118,,,1723433,after the tree with the constraints read again and repaired; slow corner only; clk skew 846 ps
placed_q4,d3b13f7 working copy,placement,4,,0.276,0.000,-0.630,8342,,1388938,4 queues per port at the 53% outline; ideal clocks
placed_q4_channel,d3b13f7 working copy,placement,4,,-0.831,-16.757,-0.601,8491,,1383614,bank channel widened from 130 to 237 um with the spare height; not kept
placed_q4_main,7a782f0,placement,4,,0.363,0.000,-0.636,9581,,1392445,main before the register read and gate-list fixes; ideal clocks
placed_q4_read_data,7a782f0 working copy,placement,4,,-0.075,-0.075,-0.600,9785,,1393867,register read value registered a cycle later; read path still +0.174 ns; not kept
placed_q4_read_select,a6839a6,placement,4,,-0.740,-27.257,-0.627,16207,,1395237,register read selects decoded a cycle ahead; gate-list scan fails; ideal clocks
placed_q4_scan_cycle,fdcc67d,placement,4,,0.526,0.000,-0.600,8941,,1393312,gate-list cycle time registered ahead of the adder; ideal clocks
placed_q4_spares,524005d working copy,placement,4,,0.518,0.000,-0.600,,,,spare groups kept on rows with room; farthest row point 65.8 um; 306 groups (2.95%); ideal clocks
placed_q4_gate_pending,0a9e965,placement,4,,-1.179,-66.194,-0.606,12475,,1367541,gate updates held per port; gate-list sum behind the last-entry select; ideal clocks
placed_q4_head_copy,ca27e66,placement,4,,0.126,0.000,-0.606,,,,carry-select gate-list sums; guard-band entry read with the unit load; egress head copy; skid buffer placed at the west edge; ideal clocks
placed_q4_head_take,da8280b,placement,4,,-4.295,-6.625,-0.606,,,,head copy selected by the take last; out_data[66] behind gates 700 um north of the channel; not kept; ideal clocks
placed_q4_lane_selects,082adeb,placement,4,52404,0.171,0.000,-0.595,11918,,1365245,egress outputs from the skid entries with registered one-hot selects per lane; ideal clocks
cts_route,fdcc67d,clock tree,4,71098,0.833,0.000,0.100,,,1450865,three SRAM clock pins moved ahead of their capture flops; slow corner with placement wires and propagated clocks
grt_route,fdcc67d,global route,4,74678,-0.143,-0.356,-0.579,81809,,1496269,reserves of 65% on Metal2 50% on Metal3 and 15% above; not routable
grt_west_pins,fdcc67d,global route,4,,,,,83215,,,parser pins held within 220 um of the bank channel; no repair at global route; not kept
grt_north_gaps,fdcc67d,global route,4,,,,,80557,,,parser pins held and placement blocked in the gaps of the north row; no repair at global route; not kept
route_first,fdcc67d,detailed route,4,74678,,,,81809,57402,1496269,global overflow let through for a diagnostic layout; DRC is the router's violation count; extraction refused the layout
signoff_first,fdcc67d,sign-off,4,74678,-5.825,-58.99,-1.306,81809,12626,1496268,SIGNOFF FAIL; worst setup func slow and worst hold shift slow; DRC is the deck's marker count; 28187 router violations
grt_wide_gaps,fdcc67d,global route,4,,,,,81872,,,bank columns 60 um and north-row gaps 80 um apart; later hooks; no repair at global route; not kept
grt_util45,fdcc67d,global route,4,71220,,,,62547,,1460949,outline at 45% start utilization as a measure only; rows 72% full; no repair at global route; not kept
grt_util35,fdcc67d,global route,4,71055,,,,6609,,1467086,outline at 35% start utilization as a measure only; rows 55% full; 0.3% of the die over capacity; not kept
grt_main,2ff0ecd,global route,4,70967,0.632,0.000,0.100,72075,,1457208,flow of the main line through the tree; make grt stops on the overflow; WNS and hold are those after the tree
grt_reserve_main,4a859f1,global route,4,72831,-0.585,-9.02,-0.707,74205,,1486797,reserves of 65% on Metal2 50% on Metal3 and 15% above; 11.3% of the die above the detailed-routing fill; 74757 after the repairs
grt_reserve_low,4a859f1,global route,4,75775,-1.714,-92.36,-0.740,25757,,1519525,reserves of 25% on Metal2 20% on Metal3 and 10% above; 11.1% of the die above the fill; 33723 after the repairs; not kept
grt_reserve_least,4a859f1,global route,4,74497,-1.160,-15.40,-0.240,10569,,1504524,reserves of 5% on every layer; 12.3% of the die above the fill; 12267 after the repairs; not kept
fp_baseline,8286a34,global route,4,72831,-0.585,-9.02,-0.707,74205,,1486797,main-line floorplan placed and routed again as the baseline of floorplan_try; same figures as grt_reserve_main
fp_east_stack,8286a34,global route,4,74098,-0.460,-0.52,-0.178,68719,,1496370,stream table and gate list flush with the east edge; 7.9% of the die above the fill; 73007 after the repairs; not kept
fp_channel170,8286a34,global route,4,74884,-0.871,-1.14,-0.535,63560,,1510670,bank channel 170 um taken from the strip above the upper banks; 9.0% of the die above the fill; 61666 after the repairs; not kept
fp_both,8286a34,global route,4,71666,0.663,0.000,0.014,59379,,1467780,east stack and 170 um channel together; 8.2% of the die above the fill; 57201 after the repairs; not kept
fp_parser_pins,8286a34,global route,4,73436,0.184,0.000,-0.086,62651,,1488190,both changes with the parser pins between the bank rows' middles; 8.5% of the die above the fill; 61647 after the repairs; not kept
fp_west_strip_100,8286a34,global route,4,72102,-0.731,-1.21,-0.510,78251,,1475820,both changes with the west strip 100 um wide and the column 205 um; 10.9% of the die above the fill; 78270 after the repairs; not kept
shift_hold_base_cts,825a6e8,clock tree,4,70596,0.407,0.000,-0.928,,,1454967,main-line flow; one mode and corner per session on placement wires; hold is shift at slow (50 ends); functional hold +0.091
shift_hold_base,825a6e8,global route,4,72821,-0.642,-11.58,-1.936,74205,,1486797,main-line flow; one mode and corner per session; WNS and TNS are functional at slow; hold is shift at slow (59 ends)
shift_hold_ports,825a6e8,global route,4,74504,-2.841,-218.18,-1.410,75097,,1505912,scan port buffers only; hold is shift at slow; the swing from the base comes from the overflowing route; not kept
shift_hold_repair,825a6e8,global route,4,72598,-0.664,-2.14,-1.363,72176,,1488414,port buffers and both modes in both repairs without clock balance; 1411 hold cells after the tree against 1294 balanced; not kept
shift_hold_balance_cts,825a6e8,clock tree,4,71147,0.397,0.000,0.045,,,1462559,port buffers; both modes in repair; reg_clk delayed by 10 buffers to the clk mean; shift and functional hold met at both corners
shift_hold_balance,825a6e8,global route,4,73399,-0.963,-7.41,-0.846,73016,,1491281,as committed; hold is the worst of both modes (fast); shift-only misses -0.065 slow and -0.426 fast on the reg_clk to clk bits
shift_hold_signoff,825a6e8,sign-off,4,73399,-2.677,-83.64,-0.536,73016,52145,1491281,slack and electrical checks only on the committed flow routed through its overflow; hold -0.535 shift and -0.536 func slow on the same clk paths; DRC is the router violation count; extraction refused the layout
fp_scan_area,825a6e8,global route,4,,-0.34,-0.91,,56278,,,outline with flops at their scan twin's area; 6.3% of the die above the fill; measure only
fp_untimed,825a6e8,global route,4,,-1.33,-15.79,,125497,,,timing-driven placement off; 25.1% above the fill; measure only
fp_stack_east,825a6e8,global route,4,,0.00,0.00,,44126,,,fp_scan_area with the stack flush east and a 170 um channel; 4.5% above the fill; not kept
fp_gap40,825a6e8,detailed route,4,,0.00,0.00,,32681,0,,and a 40 um gap between the bank columns; 3.5% above the fill; not kept
fp_west_order,825a6e8,final,4,,0.95,0.00,,30086,0,,and the stack west with link and free-cell east; 2.3% above the fill; 1 hold 2 slew 5 capacitance misses; not kept
fp_halo_area,825a6e8,global route,4,,-0.54,-0.54,,45706,,,fp_gap40 with halos counted as macro area; 4.0% above the fill; measure only
fp_halo_west,825a6e8,global route,4,,-0.54,-0.99,,21220,,,fp_west_order with halos counted; 1.4% above the fill; measure only
fp_halo_gaps,825a6e8,global route,4,,0.00,0.00,,11682,,,and no cells in the bank-column and link-free gaps; 0.5% above the fill; measure only
fp_halo_strip,825a6e8,global route,4,,0.00,0.00,,13332,,,and no cells in the west strip beside the upper banks; 0.3% above the fill; measure only
floorplan_53,825a6e8,final,4,,0.28,0.00,0.00,55835,0,,53% outline with the floorplan of fp_west_order; 6.4% above the fill; 54 slew 50 capacitance misses
floorplan_rows,825a6e8,final,4,,0.36,0.00,0.00,51598,0,,and no cells in the two gaps; 5.9% above the fill; 6 slew 8 capacitance misses
floorplan_rows_eco,825a6e8,final,4,,0.25,0.00,0.10,51598,0,,and the repair on the routed layout; 8 capacitance misses on the count macro outputs
floorplan_reserve,825a6e8,global route,4,,0.00,0.00,,11297,,,floorplan_rows with reserves of 0.3 0.25 and 0.1; 6.4% above the fill; measure only
signoff_rows,021af61,sign-off,4,51982,-0.428,-0.534,0.029,48833,2,1473900,SIGNOFF FAIL; clean detailed route; make signoff from a clean clone; own checks pass
macroedge_base,4b265e9,final,4,,0.198,0.00,0.100,48833,,1473880,main built again as the baseline of macroedge_count_strip; flow's extraction; sign-off electrical at slow 12 slew and 12 capacitance misses (11 of them on the count macro); 2 N-well pairs under 1.8 um at the gate list
macroedge_count_strip,43b6147 with RTL of 4b265e9,final,4,,0.744,0.00,0.100,44377,0,1484610,count macro on 40 um of rows above the descriptor macro and halos 2.4 um past the macro sides; RTL of 4b265e9; sign-off electrical at slow 11 slew and 2 capacitance misses on east-column nets and none on the count macro; no N-well pair under 1.8 um; DRC is the router's count
synth_units,43cd2ff,synthesis,4,52211,-2.585,-293.781,,,,1065752,cells by unit with the register read split over two cycles; slack is the synthesis estimate
grt_reserve_rows,9b7b661,global route,4,,,,,48833,,,main-line reserves 0.65 0.5 0.15 0.15 on 8 threads; 47215 after the main route; detailed route clean (route cpu 373 s)
grt_reserve_half,9b7b661,global route,4,,,,,11669,,,reserves 0.3 0.15 0.15 0.15; main route only without repair; measure only
grt_reserve_zero,9b7b661,global route,4,,,,,44,,,no reserve since the router already removes the blocked tracks that make track-blockage counts; 44 after the main route
route_reserve_zero,9b7b661,detailed route,4,,,,,44,0,,detailed route of grt_reserve_zero; router cpu 387 s; wire 6.68 m
grt_gate_bad,fdcc67d,global route,4,,,,,3677,,,floorplan of route_first (57402 violations at old reserves) through make grt with no reserve; stopped at the limit of 500 tracks
ir_feeds,9b7b661,sign-off,4,,,,,,,,ir only; TopMetal2 straps 10 um at 300 um fed at 582 VDD and 503 VSS crossings; drop 0.070% VDD 0.084% VSS; 600 um gives 0.078% and 0.134%
gate_skip_synth,ae48f3b,synthesis,4,52888,0.07,,,,,1071380,gate-list scans skip ended entries; slack is the synthesis estimate of the layout
eco_extract,9b7b661,sign-off,4,,0.306,0.00,0.081,48833,,,slack and electrical only; post-route repair on LEF via resistance and slow-corner capacitance then the ECO stage; 1 slew and 9 capacitance misses at the count macro
macroedge_margin,0649c6a working copy,final,4,,,,,48759,89,,count strip with SLEW_MARGIN and CAP_MARGIN of 15% in every repair; RTL of 2963b30; detailed route left 89 violations (80 Metal5 shorts at the north-row macro corners); not kept
macroedge_main,0649c6a,final,4,,0.414,0.00,0.100,41980,0,1479940,main with the count strip; flow's extraction; sign-off electrical at slow 10 slew and 8 capacitance misses on register and east-column nets and none on a macro pin
respin_overhead,9b7b661,respin,4,,0.097,0.000,0.233,,,,overhead 20 bytes and revision 0x02 by tie rewiring on the base routed layout; 0 spare gates; 6 nets routed again with 0 violations; slack of the finished respin by the flow's extraction at the slow corner
respin_refusal_flag,9b7b661,respin,4,,0.097,0.000,0.233,,,,sticky refusal flag from 6 spare gates and flops of groups 141 and 235; 15 nets routed again with 0 violations; XOR 0 of 237 layers differ; sign-off equiv rtl frozen routing antenna PASS; slack -0.438 and electrical 14 slew 12 capacitance misses as in the base
respin_newbase,ae48f3b,respin,4,,0.414,0.000,0.241,,,,both respin scripts on a scratch routed layout of the split read multiplexer; 7 spare gates and flops; sign-off equiv rtl frozen PASS; slack +0.445; electrical 10 slew 7 capacitance misses off the changed nets
nwell_stream,b6b436a,place,default,,,,,,0 NW.b1 places,,stream-table gap blockage 2.4 um past the table sides; check_nwell and check_row_ends find the marker at 852.20 1688.38 on the old outline and none with the fix; whole-die drc not run
signoff_whole0,4b265e9,sign-off,4,51982,-0.428,-0.534,0.029,48833,2,1473880,whole sign-off of the frozen-RTL layout in the build folder; OPEN on drc (2 NW.b1) slack electrical (12 slew 12 capacitance at the count macro) and record; 54 min
signoff_whole1,49a3ed7,sign-off,4,52878,0.533,0.000,0.096,228,1,1485700,whole sign-off after the read-ahead and read-split RTL with the count strip and corrected extraction; FAIL on die area 5.2092 mm2 (outline grew with the cells) and 1 NW.b1 at the stream-table corner; electrical clean; record stale
signoff_final,e312b69,sign-off,4,52878,0.515,0.000,0.090,338,0,1485900,make signoff on a clean clone; SIGNOFF PASS for vqm in func and shift; check-routed scan-shift fourstate PASS; IR 0.093%; power 59.44 mW; wire 6.51 m
signoff_final_respin,e312b69,sign-off,4,52877,0.515,0.000,0.090,,0,1485900,respin in the same make signoff; SIGNOFF OPEN on record only (no respin row before); XOR 0 of 237 layers; 7 spare gates and flops
signoff_release,eda8c32,sign-off,4,52878,0.515,0.000,0.090,338,0,1485900,make signoff on a clean clone; SIGNOFF PASS for vqm in func and shift; check-routed scan-shift fourstate PASS; every main figure equal to signoff_final; 2 h 11 min
signoff_release_respin,eda8c32,sign-off,4,52877,0.515,0.000,0.090,,0,1485900,respin in the same make signoff; SIGNOFF PASS (31 checks) with the record passed; XOR 0 of 237 layers; 7 spare gates and flops; 70 nets rerouted
signoff_release_bars,7c5485f,sign-off,4,52878,0.515,0.000,0.090,338,0,1485900,make signoff SIGNOFF_ARGS=--release on a clean clone; SIGNOFF PASS for vqm and vqm_respin under the release bars; own checks PASS; every figure equal to signoff_release; 1 h 20 min
port_pins_only,630be9b,sign-off slack and electrical,4,52878,0.329,0.000,0.089,296,,,output buffers moved to their pins before the repair; all outputs under 1.0 ns (worst 0.416 ns); egress paths +0.329 ns; runs/output_drive.rst
port_wire_limit,630be9b,sign-off slack and electrical,4,52878,0.384,0.000,0.098,392,,,not committed: pin buffers and repair_design with a 400 um wire limit (6592 buffers); electrical FAIL (out_ready lost its buffer); runs/output_drive.rst
port_eco_setup_margin,630be9b,ECO,4,52878,,,,,,,not committed: ECO setup margin 0.3 ns on the port_pins_only route; its one setup step added a slew miss and was taken back; runs/output_drive.rst
port_repeaters_all,4bac3e7,global route,4,52878,,,,904,,,not committed: repeaters every 450 um on every output wire; overflow over the limit of 500 in the strip above the north macro row; runs/output_drive.rst
port_repeaters,4bac3e7,sign-off slack and electrical,4,52878,0.314,0.000,0.009,224,,1497936,pin buffers and egress repeaters every 450 um (507); all outputs under 1.0 ns (worst 0.146 ns); egress paths +0.394 ns; runs/output_drive.rst
port_eco_hold_003,4bac3e7,ECO,4,52878,,,,,,,not committed: ECO hold margin 0.03 ns on the port_repeaters route; 36 cells routed clean but setup fell to -0.109 ns on the ECO's timing with 36 slew misses; taken back; runs/output_drive.rst
signoff_v11,750472c,sign-off,4,52878,0.314,0.000,0.009,224,0,1497936,make signoff on a clean clone; SIGNOFF PASS for vqm in func and shift; check-routed (with the output transition check: worst 0.146 ns) scan-shift fourstate PASS; 2 h 36 min; runs/signoff_v11.rst
signoff_v11_respin,750472c,sign-off,4,52877,0.314,0.000,0.009,,0,1497936,respin in the same make signoff; SIGNOFF PASS (31 checks) with the record passed; XOR 0 of 237 layers; 7 spare gates and flops; 40 nets rerouted
fill_unfilled,750472c,density rules,4,52878,,,,,,1497936,the kit's density deck on the release 1.1 GDS without metal fill: 12 rules below their minimum (AFil.g 33.0% M1.j 33.8% M2.j 27.8% M3.j 32.9% M4.j 33.6% M5.j 19.3% TM1.c 14.0% TM2.c 0.0% and windows of Metal2 to Metal5 down to 9.7%); runs/metal_fill.rst
fill_platform_rules,750472c,metal fill,4,52878,,,,,,1497936,not kept: the flow platform's fill rules less TopMetal2 (2 x 5 um shapes with 1.2 um between fills and 1.0 um to metal) around the keep-out; fill adds Metal1 3.2% Metal2 1.2% Metal3 1.1% Metal4 2.3% Metal5 17.8% of the die and no TopMetal1 between the straps; runs/metal_fill.rst
fill_squares_06,750472c,metal fill,4,52878,,,,,,1497936,not kept: 2 x 2 and 1 x 1 um squares with 0.6 um spaces; Metal1 4.5% Metal2 4.1% Metal3 2.8% Metal4 5.9% Metal5 23.5% TopMetal1 28.3% of the die; runs/metal_fill.rst
fill_strips_042,750472c,metal fill,4,52878,,,,,,1497936,not kept: 1 um strips along each layer's routing direction with the kit's 0.42 um spaces in one pass; Metal2 4.4% Metal3 3.2%; runs/metal_fill.rst
fill_two_pass_042,750472c,metal fill,4,52878,,,,,,1497936,not kept: strips then squares with the kit's 0.42 um spaces on every layer; Metal1 5.0% Metal2 5.9% Metal3 3.8% Metal4 7.4% Metal5 29.3% TopMetal1 28.3%; Metal2 still 33.7% against 35%; fill takes 0.315 ns from the worst setup path (BIST) and 0.141 ns from the core's; runs/metal_fill.rst
fill_two_pass_10,750472c,metal fill,4,52878,,,,,,1497936,not kept: strips then squares 1.0 um from other metal on Metal1 to Metal5; Metal3 34.8% and Metal5 windows 21.7% fail; BIST setup -0.179 ns core -0.093 ns; runs/metal_fill.rst
fill_two_pass_20,750472c,metal fill,4,52878,,,,,,1497936,not kept: 2.0 um from other metal; Metal2 1.0% Metal3 0.9% Metal4 1.6% Metal5 14.1% of the die; BIST setup -0.113 ns core -0.075 ns; runs/metal_fill.rst
fill_low_layers,750472c,metal fill,4,52878,,,,,,1497936,diagnosis: 0.42 um fill on Metal1 to Metal4 only; BIST setup -0.194 ns core -0.049 ns; runs/metal_fill.rst
fill_top_layers,750472c,metal fill,4,52878,,,,,,1497936,diagnosis: 0.42 um fill on Metal5 and TopMetal1 only; BIST setup -0.096 ns core -0.092 ns; runs/metal_fill.rst
fill_metal3_042,750472c,metal fill,4,52878,,,,,,1497936,not kept: 0.42 um on Metal3 and 1.0 um elsewhere; Metal5 window at the keep-out 21.7%; BIST setup -0.193 ns core -0.099 ns; runs/metal_fill.rst
fill_metal345_042,750472c,metal fill,4,52878,,,,,,1497936,not kept: 0.42 um on Metal3 to Metal5 and 1.0 um on Metal1 and Metal2; one more Metal4 window passes but BIST setup -0.270 ns core -0.123 ns; runs/metal_fill.rst
fill_metal35_042,750472c,metal fill,4,52878,,,,,,1497936,kept: 0.42 um on Metal3 and Metal5 and 1.0 um on Metal1 Metal2 Metal4; fill adds Metal1 4.4% Metal2 2.8% Metal3 3.8% Metal4 4.3% Metal5 29.3% TopMetal1 28.3%; BIST setup -0.210 ns core -0.109 ns hold -0.005 ns on the flow's extraction; the sign-off's extraction gives the same parasitics as unfilled; runs/metal_fill.rst
fill_drc_gatpoly_mark,76dd8b1,sign-off drc,4,52878,,,,,7,1497936,the sign-off's DRC with density rules on the filled layout with no-fill marks on every layer: 7 rules failed (AFil.g GFil.i M2.j M2Fil.h M3Fil.h M4Fil.h TM2.c); GFil.i came from the GatPoly no-fill mark over the die and was fixed by leaving GatPoly unmarked; runs/metal_fill.rst
rev3_resend_first,b12dc7c,rev3,4,,0.571,0.000,0.230,,,,window-end resend and revision 0x03 on the respin layout from 27 spare gates of groups 129 130 135 136 137 147 148 158; 90 nets routed again with 0 violations; equiv PASS; sign-off electrical FAIL with 7 step copies at 9 and 10 loads against a fanout limit of 8; slack and antenna PASS; slack of the finished layout by the flow's extraction at the slow corner; runs/rev3_resend.rst
rev3_resend,11efd4e,rev3,4,,0.314,0.000,0.009,,8,,each input on a copy with room under the fanout limit and port 6's step from its group's NOR2; 28 spare gates (35 with the respin's); 91 nets routed again with 0 violations; XOR 0 of 237 layers; sign-off equiv frozen routing antenna slack electrical lvs PASS and drc OPEN on the 8 density markers of signoff/pending; slack and hold from the sign-off; runs/rev3_resend.rst
signoff_v12,a392978,sign-off,4,52878,0.314,0.000,0.009,224,8,1497936,make signoff on a clean clone with metal fill and the density rules on; the base's sign-off was killed for want of memory while another run shared the machine and was run again alone on the same build: SIGNOFF OPEN (29 passed; drc open on the 6 density rules of signoff/pending); check-routed (output transition 0.147 ns) scan-shift fourstate PASS; 2 h 29 min plus 1 h 2 min; runs/signoff_v12.rst
signoff_v12_respin,a392978,sign-off,4,52877,0.314,0.000,0.009,,8,1497936,respin in the same make signoff and filled again after its ECO routes; SIGNOFF OPEN (30 passed; drc open on the same 6 density rules); record passed; XOR 0 of 237 layers; 7 spare gates and flops
fill_retry_16d,dc3fa51,sign-off parasitics and slack,4,52878,0.314,,0.009,,,1497936,signoff 1.6d --only parasitics slack electrical on a new build of the filled base: setup +0.31409 and hold +0.008699 ns as on the unfilled layout; nets with the most fill read 0.81 of the median capacitance ratio against the flow's extraction; the sign-off still leaves the fill out; runs/metal_fill.rst
signoff_v13_rev3_record,0b5364b,sign-off,4,52958,0.314,0.000,0.009,,8,1497936,signoff run signoff/vqm_rev3.toml --record on a build of the third stepping from an empty build folder: SIGNOFF OPEN (29 passed; drc open on the 6 density rules of signoff/pending); frozen equiv rtl bench mutants gatesim ir power PASS; 132 nets rerouted against the base; rev3-checks XOR 0 of 237 layers; spares 28 alone and 35 with the respin's; scan shift and four-state PASS; 1 h 2 min; runs/signoff_v13.rst
rev3_views_check,0b5364b,views,4,52958,,,,,,1497936,the third stepping's views and GDS on the build of signoff_v13_rev3_record: density Metal1 38.18 Metal2 30.60 Metal3 36.64 Metal4 37.82 Metal5 48.62 TopMetal1 42.29% as in the base; slow-model output transition 0.143 ns at bist_rdata[13]; make path-groups equal to the filled base within 0.001 ns (BIST setup -0.093 ns and register hold -0.015 ns in the flow's timing); runs/signoff_v13.rst
signoff_v13,51bade4,sign-off,4,52878,0.314,0.000,0.009,224,8,1497936,make signoff SIGNOFF_ARGS=--release on a clean clone of 0b5364b moved to 51bade4 (records only) before its sign-off runs: SIGNOFF FAIL under the release bars with only drc failing on the 6 density rules of signoff/pending; record passed; check-routed (0.147 ns) scan-shift fourstate PASS; base built from the same sources as release 1.2; 3 h 54 min; runs/signoff_v13.rst
signoff_v13_respin,51bade4,sign-off,4,52877,0.314,0.000,0.009,,8,1497936,respin in the same make signoff: SIGNOFF FAIL under the release bars with only drc failing on the same 6 density rules; record passed; XOR 0 of 237 layers; 7 spare gates and flops
signoff_v13_rev3,51bade4,sign-off,4,52958,0.314,0.000,0.009,,8,1497936,third stepping in the same make signoff: SIGNOFF FAIL under the release bars with only drc failing on the same 6 density rules; record passed against signoff_v13_rev3_record; XOR 0 of 237 layers; 28 spare gates alone and 35 with the respin's; scan shift and four-state PASS
density_v13,51bade4,density,4,52878,,,,,,1497936,own-area table of make density on the filled base GDS of signoff_v13: Metal2 16.03% and Metal4 23.30% over the block's part of window (1795.36 0) um and Metal2 down to 18.48% 21.91% 22.87% 23.24% in four more windows at the keep-out corner; 2 of 5 layers fail; runs/fill_own_area.rst
fill_column_1um_042,7afc97a,metal fill,4,52878,,,,,,1497936,not kept: 1 um strips and squares 0.42 um from other metal on Metal2 and Metal4 east of x 1400 um below y 1000 um before the general fill; Metal2 24.4% and Metal4 32.9% over the block's part of window (1795.36 0) um; fill area added to the drawn metal of the signoff_v13 GDS; runs/fill_own_area.rst
fill_column_wide_10,7afc97a,metal fill,4,52878,,,,,,1497936,not kept: strips up to 3 um wide 1.0 um from other metal on Metal2 and Metal4 in the east column; Metal2 16.5% Metal4 25.5% at (1795.36 0) um; runs/fill_own_area.rst
fill_column_wide_06,7afc97a,metal fill,4,52878,,,,,,1497936,not kept: strips up to 3 um wide 0.6 um from other metal; Metal2 24.0% Metal4 34.7% at (1795.36 0) um; runs/fill_own_area.rst
fill_column_wide_042,7afc97a,metal fill,4,52878,,,,,,1497936,not kept: strips up to 3 um wide 0.42 um from other metal on Metal2 and Metal4; Metal2 26.6% Metal4 37.9% at (1795.36 0) um; runs/fill_own_area.rst
fill_column,1916ba3,views,4,52878,,,,,,1497936,kept: east column filled first with Metal2 strips up to 3 um wide at 0.42 um and Metal4 at 0.6 um on the signoff_v13 route; own-area windows pass (lowest Metal2 26.32% Metal3 26.98% Metal4 33.57%); Metal2 31.91% and Metal4 38.99% of the die; make path-groups within 0.003 ns of the release 1.3 fill (BIST setup -0.094 ns and register hold -0.015 ns in the flow's timing); fill takes 0.211 ns setup and 0.005 ns hold against unfilled; runs/fill_own_area.rst
density_probe_v11,750472c,density,4,52878,,,,,,1497936,own-area table of make density on the unfilled release 1.1 GDS (tag v1.1 built on a copy of the signoff_v13 build): fails as it must on Metal2 12.90% Metal3 19.06% Metal4 11.55% and Metal5 18.12% windows; exit status 1; runs/fill_own_area.rst
kit_density_column,1916ba3,density rules,4,52878,,,,,5,1497936,the kit's density deck (run_drc.py --density_only) once on the filled base GDS of fill_column judged as a whole chip: fails AFil.g 33.02% M2.j 31.91% M2Fil.h at (1600 0) 24.34% and (1795.36 0) 19.93% M3Fil.h at (1795.36 0) 20.23% TM2.c 0%; M4Fil.h passes; 1114 s; runs/fill_own_area.rst
drc_extra_column,e4a2ed2,sign-off drc,4,52878,,,,,0,1497936,signoff run signoff/vqm.toml --only drc (the kit's main and extra rules without the density deck) on the filled base of fill_column: 3 of 3 items passed in 3078 s; the east column's wider and closer fill breaks no rule; runs/fill_own_area.rst
bench14_base,8765014,bench,4,,,,,,,,make bench BENCH_THREADS=3: every run BENCH PASS; update_bus_cycles 65 in gates and resend_all_ports; make bench-misses fails only on the six listed misses (bounds 4778 ns and 105 cycles); 36 min 4 s with the compile
bench14_respin,8765014,bench,4,,,,,,,,make respin-bench: every run and the refusal flag PASS; update_bus_cycles 65 in gates and resend_all_ports; make respin-bench-misses fails only on the six listed misses; 35 min 46 s with the compile
bench14_rev3,8765014,bench,4,,,,,,,,make rev3-bench: every run and every miss of the base PASS and the refusal flag PASS; update_bus_cycles 65; combined schedules+read_ahead+gate_cases with E1 to E4 BENCH PASS in 5.4 s (2.58 ms simulated); 48 min 50 s with the compile
bench14_update_fail,8765014,bench,4,,,,,,,,resend_all_ports +update_cycles=64 on 0x03: monitor error at 47398 ns (port 7 last update on the bus 65 cycles after it was queued); exit 1 and no BENCH line
bench14_stamps,8765014,bench,4,,,,,,,,make rev3-bench again: no compile (15 s); after touch of patches and sources: no compile (18 s); refusal_flag_bench.patch line changed: flag bench alone compiled (17 s); spoiled resend_bench.patch stops at rev3-rtl
bench14_so_base,8765014,bench,4,,,,,,,,signoff run signoff/vqm.toml --only lock+design+bench --out build/so_base -j 3: PASS; rtl_simulation_s 15.4; 1 min 32 s
bench14_so_respin,8765014,bench,4,,,,,,,,signoff run signoff/vqm_respin.toml --only lock+design+bench --out build/so_respin -j 3 after make respin-rtl: PASS; rtl_simulation_s 14.8; 1 min 30 s
bench14_so_rev3,8765014,bench,4,,,,,,,,signoff run signoff/vqm_rev3.toml --only lock+design+bench --out build/so_rev3 -j 3 after make rev3-rtl: PASS with E1 to E4 in gate_cases (figures 136 135 135 96); rtl_simulation_s 17.7; 1 min 52 s
bench14_mutants_base,8765014,bench,4,,,,,,,,signoff run signoff/vqm.toml --only mutants --out build/so_base_mutants -j 3: PASS 28 of 30 and 17 of 20; survivors 13 15 97 106 110 as in runs/mutants.rst; 9 min 38 s
rev3_path_groups_v14,e4a2ed2,views,4,52958,,,,,,1497936,make path-groups on the third stepping's hand-off views of the signoff_v14 build: every group corner and mode within 0.007 ns of the base's fill_column figures (BIST setup -0.094 ns and register hold -0.015 ns in the flow's timing); runs/signoff_v14.rst
signoff_v14,e4a2ed2,sign-off,4,52878,0.314,0.000,0.009,224,0,1497936,make signoff SIGNOFF_ARGS=--release on a clean clone (base routed at 7afc97a and moved to e4a2ed2 before make signoff): SIGNOFF PASS for vqm under the release bars without the density deck; check-routed (0.148 ns) scan-shift fourstate and own-area density PASS; 2 h 23 min; runs/signoff_v14.rst
signoff_v14_respin,e4a2ed2,sign-off,4,52877,0.314,0.000,0.009,,0,1497936,respin in the same make signoff: SIGNOFF PASS under the release bars; XOR 0 of 237 layers; 7 spare gates and flops; own-area density PASS (lowest Metal2 26.33%)
signoff_v14_rev3_first,e4a2ed2,sign-off,4,52958,0.314,0.000,0.009,,0,1497936,third stepping in the same make signoff: SIGNOFF FAIL under the release bars on record alone (4 figures of the E1 to E4 runs not in runs/signoff.csv); 30 other checks passed; XOR 0 of 237 layers; 28 and 35 spares; scan shift four-state and own-area density PASS
signoff_v14_rev3_record,e4a2ed2,sign-off,4,52958,0.314,0.000,0.009,,0,1497936,signoff run signoff/vqm_rev3.toml --record on the signoff_v14 build: SIGNOFF PASS with record not applicable; the kit's extra DRC rules pass on the third stepping's fill; wrote its rows of runs/signoff.csv with the four figures of the E1 to E4 runs; runs/signoff_v14.rst
signoff_v14_rev3,8b6d14b,sign-off,4,52958,0.314,0.000,0.009,,0,1497936,signoff run signoff/vqm_rev3.toml --release on the signoff_v14 build with the clone moved to the release commit 8b6d14b: SIGNOFF PASS under the release bars (31 passed; record 21 of 21); release 1.4; runs/signoff_v14.rst
corr_before_filled,8b6d14b,correlation,4,52878,-0.094,,-0.015,,,1497936,flow timing as of release 1.4 (kit cell Liberty; layout tool's extraction of the filled layout; hand-off constraints; layout tool defaults) on the signoff_v14 base against its sign-off: 90 listed endpoints worst difference -0.524 ns with 67 over 0.03; runs/correlation.rst
corr_before_unfilled,8b6d14b,correlation,4,52878,0.117,,-0.010,,,1497936,as corr_before_filled with the fill taken out of the session's copy before extraction: worst difference -0.370 ns with 51 of 90 listed endpoints over 0.03; runs/correlation.rst
corr_signoff_parasitics_kit_cells,8b6d14b,correlation,4,52878,0.143,,,,,1497936,func slow only: the sign-off's own SPEF and the project's constraints read at one corner with the kit's cell Liberty: core setup paths 0.16 to 0.28 ns below the sign-off (worst listed -0.281); runs/correlation.rst
corr_signoff_parasitics,8b6d14b,correlation,4,52878,0.240,,0.009,,,1497936,func only: as corr_signoff_parasitics_kit_cells with the platform's cell Liberty: core and BIST within 0.004 ns; outputs -0.11 to -0.19 ns (setup) and -0.05 to -0.09 ns (hold fast) from the reference-pin reading; runs/correlation.rst
corr_handoff_constraints,8b6d14b,correlation,4,52878,0.218,,0.009,,,1497936,func only: as corr_signoff_parasitics with the hand-off constraints: their reference register 0.011 ns later than the sign-off's at slow and 0.001 ns at fast; runs/correlation.rst
corr_layout_extraction,5b6f38a,correlation,4,52878,0.239,,0.006,,,1497936,func only: the layout tool's extraction of the fill-free layout with the corrected timer: register-file paths -0.115 and -0.119 ns and BIST -0.040 ns; 18 of 44 listed over 0.03; 2.4% more capacitance than the sign-off's extractor; runs/correlation.rst
corr_timer,5b6f38a,correlation,4,52878,0.310,,0.009,,,1497936,the sign-off's own SPEF with the platform's cell Liberty and the project's constraints at one corner and outputs counted as the sign-off counts them: 90 listed endpoints within 0.004 ns in both modes; runs/correlation.rst
corr_unfilled,5b6f38a,correlation,4,52878,0.310,,0.009,,,1497936,make correlation without the fill (OpenROAD's extractor on a DEF of the layout; SPEF equal to the sign-off's): 90 listed endpoints worst difference -0.004 ns and 0 over 0.03; 2 of 34803 func setup endpoints +0.033 (SRAM A_MEN); runs/correlation.rst
corr_filled,5b6f38a,correlation,4,52878,-0.013,,-0.001,,,1497936,make correlation with the fill as grounded wires as in the hand-off views: worst difference -0.327 ns (BIST write into the gate-list macro) and 21 listed over 0.03; all of it the fill; runs/correlation.rst
corr_layout_extraction_filled,5b6f38a,correlation,4,52878,0.063,,0.001,,,1497936,func only: as corr_layout_extraction on the hand-off SPEF of signoff_v14 (the layout tool's extraction with the fill): the fill costs 0.211 ns on the BIST write into the gate-list macro against 0.323 ns in the reading of corr_filled; runs/correlation.rst
eco_fill_star,44927c7,eco,4,,-0.094,,-0.015,,,,ECO after the fill on the release 1.4 layout (layout tool's extraction and the kit's Liberty; not committed): BIST bit 1 from one buf_16 to ten macro buffers gained +0.021 ns but added a slew miss and was taken back; the repair command's hold fix (43 buffers and 20 resizes for 22 endpoints at 0.03 ns) still had 20 route violations after 12 minutes and the run was stopped; runs/fill_eco.rst
eco_fill_hubs,44927c7,eco,4,,0.179,,-0.015,,,,as eco_fill_star with the BIST trunk through three hubs (kept) and a setup step; delay cells went in twice per pin (once for each fast scene) and their route reached 1015 violations; stopped; runs/fill_eco.rst
eco_fill_rcx,83d8c93,eco,4,,0.203,,-0.001,,0,,ECO with the correlated timing (OpenROAD extraction with the fill and each mode at its own corner; not committed): before -0.013 ns setup and -0.001 ns hold with 3 limit misses; BIST kept; nine delay cells gave +0.035 ns hold but 5 more limit misses and were taken back; the repair command's limits step cost 1.8 ns of setup and was taken back; runs/fill_eco.rst
eco_fill_limits,83d8c93,eco,4,,0.247,,-0.002,,0,,drivers of pins near their limits made larger (not committed): 10% with every mode's limits tightened caught 606 pins and took setup to -0.905 ns (taken back); 3% per pin caught 10 pins and was kept (3 limit misses to 2); nine delay cells landed 430 to 670 um away and were taken back; runs/fill_eco.rst
eco_fill,12947fe,eco,4,,0.237,,0.013,,0,,make eco as committed on the release 1.4 route: BIST bit 1 rebuilt (17 cells out and 14 in); 6 drivers made larger in two rounds; three buf_1 on hold pins within 27 um; limit misses 3 to 0; route violations 0; fill shapes 30795 removed and 31390 added of 610691; runs/fill_eco.rst
path_groups_v15_base,a304bd3,views,4,,0.237,,0.013,,,,make path-groups on the views of the eco_fill base: every group meets setup and hold at zero at slow typ and fast in func and shift; worst setup u_regfile.access_rdata[21] (func slow) and hold u_regport.u_done_sync.q scan hop (fast); BIST +0.769 ns; egress +0.377 ns; runs/fill_eco.rst
check_routed_v15,a304bd3,routed checks,4,,,,,,,,make check-routed on the eco_fill base: PASS; worst output transition 0.147 ns at out_data[92] at the slow corner with the fill counted (0 of 245 over 1.0 ns)
density_v15,a304bd3,density,4,,,,,,,,make density on the eco_fill base: own area PASS with lowest windows Metal2 26.32% Metal3 26.98% Metal4 33.57% (as before the ECO)
signoff_timing_v15_base,a304bd3,sign-off,4,,0.391,,0.022,,,,signoff run signoff/vqm.toml --only timing on the eco_fill base: 8 passed (PARTIAL); setup +0.391 ns and hold +0.022 ns without the fill
corr_v15,a304bd3,correlation,4,,0.391,,0.022,,,,make correlation on the eco_fill base against signoff_timing_v15_base: without the fill 91 listed endpoints within 0.002 ns (2 of 34803 endpoints over 0.03 ns at +0.033 ns); with the fill worst difference -0.237 ns (the fill)
path_groups_v15_respin,a304bd3,views,4,,0.236,,0.013,,,,make respin-path-groups on the respin rebuilt on the eco_fill base: every group meets zero; within 0.001 ns of the base
respin_checks_v15,a304bd3,respin checks,4,,,,,,,,make respin-checks on the respin rebuilt on the eco_fill base: XOR 0 of 237 layers below Metal1; 7 spares under 30; own-area density PASS; path groups PASS
path_groups_v15_rev3,a304bd3,views,4,,0.236,,0.013,,,,make rev3-path-groups on the third stepping rebuilt on the eco_fill base: every group meets zero; within 0.001 ns of the base
rev3_checks_v15,a304bd3,rev3 checks,4,,,,,,,,make rev3-checks on the third stepping rebuilt on the eco_fill base: XOR 0 of 237 layers below Metal1; 28 spares alone under 30 and 35 with the respin's under 36; SCAN SHIFT PASS; FOURSTATE PASS; own-area density PASS; path groups PASS
routed_image_v15,a304bd3,picture,4,,,,,,,,make routed-image on the eco_fill base: runs/vqm_routed.png with the wires and the metal fill
signoff_v15_record,f2d33c8,sign-off,4,52878,0.391,0.000,0.022,,0,1498152,signoff run signoff/vqm.toml --record on the eco_fill base: SIGNOFF PASS (29 passed; record not applicable); the kit's main and extra DRC rules clean on the filled GDS; IR drop 0.090%; 59.77 mW; wire capacitance 1388.116 pF at the slow corner (the fill still left out); wrote the base's rows of runs/signoff.csv
signoff_v15_respin_record,f198eee,sign-off,4,52877,0.390,0.000,0.022,,0,1498152,signoff run signoff/vqm_respin.toml --record on the respin rebuilt on the eco_fill base: SIGNOFF PASS (30 passed; record not applicable); frozen and equivalence PASS; without the release bars so the kit's extra DRC rules ran on the respin's filled GDS and passed; IR drop 0.090%; 59.75 mW; wrote the respin's rows of runs/signoff.csv
view_transitions_v15,f198eee,views,4,,,,,,,,make view-transitions on the views of the respin and the third stepping rebuilt on the eco_fill base: worst output transition 0.143 ns at bist_rdata[13] in both slow models at 10 fF (egress 0.138 ns at out_data[92])
signoff_v15_rev3_record,f198eee,sign-off,4,52958,0.390,0.000,0.022,,0,1498152,signoff run signoff/vqm_rev3.toml --record on the third stepping rebuilt on the eco_fill base: SIGNOFF PASS (30 passed; record not applicable); frozen and equivalence PASS; the kit's extra DRC rules clean; IR drop 0.090%; 59.75 mW; wrote the third stepping's rows of runs/signoff.csv
regport_timing,edc72fc,rtl-sim,4,,,,,,,,simulator run of register reads at several phases of reg_clk to clk: reg_ack rises at the fifth reg_clk edge after the edge that samples reg_req for a register and at the sixth for an uncontended table access
cdc_regport,3cec336,sign-off,4,,,,,,,,signoff run --only crossings on floorplan DEFs with the narrowed reset entry: RTL before the register-port fix FAIL 5 of 7 (4 unlisted reset crossings into u_done_sync and u_request_sync); RTL after PASS 7 of 7
bench_regport,3cec336,rtl-sim,4,,,,,,,,signoff run --only lock design bench on the register-port fix: 12 runs pass including resets
resend_base,d586b7c,rtl-sim,4,,,,,,,,the six former bench misses on the base RTL with the resend: past_base and the four resend runs pass; tod_step_inside fails on a start 2873 ns before the cut end that its probe takes as the window opening
traffic_base,7ac502b,rtl-sim,4,,,,,,,,make traffic on the RTL before the fixes: free_cells FAIL (frame 111 carries its own cell 25 in place of cell 17) and cut_window FAIL (30140 ns after the cut end against 4333 ns); random PASS
walker_fix,dc3e3fe,rtl-sim,4,,,,,,,,free walker queue 16 with hold above 8 and finished copies 8 with hold above 5: signoff --only lock design bench 16 of 16 with line rate 100% and latency 7; the directed failing input passes with the walker queue at most 9
bench_merge,d7876e0,rtl-sim,4,,,,,,,,signoff run --only lock design bench with past_base and the resend runs in the combined schedules run: 16 of 16 items; line rate 100%; latency 7
traffic_fixed,4ac39df,rtl-sim,4,,,,,,,,make traffic on the merged fixes: free_cells random and cut_window PASS
traffic_mac_bytes,93a1dfc,rtl-sim,4,,,,,,,,make traffic with the MAC model at 8 ns a byte: all cases PASS on 4ac39df; free_cells and cut_window still FAIL on 7ac502b
grt_fixes_trial,7af5d41,global route,4,53200,,,,1285,,1074574,global route of the RTL with the register-port and resend fixes only: overflow over the limit of 500 in the north strip above the link and free-cell macros; not routed
grt_old_repro,7ac502b,global route,4,52878,,,,224,,1071380,global route of the RTL of release 1.4 on this machine: reproduces the overflow of 224 tracks of the release
grt_v16,4ac39df,global route,4,54327,,,,433,,1093776,global route of the RTL with the three fixes: overflow 433 tracks within the limit of 500; the most in the north strip
check_function_v16,abd5e39,sign-off,4,,,,,,,,make check-function: lock design bench coverage mutants PASS; 100% of 1519 lines and 511 branches; mutants 28 of 30 and 18 of 20 caught; survivors 13 14 106 110 as before
route_v16,4ac39df,detailed route,4,54327,0.072,0.000,0.100,433,0,,detailed route and the repair on the routed wires at the kit's Liberty: 0 violations after 19 rounds; flow from synthesis to views in 57 minutes at 14 threads
eco_fill_v16,4ac39df,eco,4,54327,0.110,0.000,0.105,,0,,first ECO on the filled layout: 5 drivers made larger; 1 capacitance pin at its limit with the fill; figures with the fill counted
signoff_v16_first,4ac39df,sign-off,4,54327,0.188,0.000,0.094,,,1498150,signoff run --record on the layout of eco_fill_v16 stopped after its timing checks: electrical FAIL on two scan-enable pins of bank capture flops at 2.514 ns against 2.507 ns in both modes; the other checks that ran passed
eco_fill_v16b,1e67620,eco,4,54327,0.110,0.000,0.105,,0,,ECO with the limits also judged in a scene without case analysis: 3 slew and 5 capacitance misses with the fill on the scan-enable and scan-mode trees; 9 drivers made larger in two rounds; 0 slew misses and 1 capacitance pin at its limit left; route 0 violations
signoff_v16_record,1e67620,sign-off,4,54327,0.188,0.000,0.094,,0,1516806,signoff run signoff/vqm.toml --record -j 10: SIGNOFF PASS (29 passed); electrical 19 of 19; the kit's extra DRC rules clean; LVS clean; IR drop 0.088%; 61.61 mW; mutants 93% and 90%; 109 minutes; wrote the base's rows of runs/signoff.csv
check_routed_v16,1e67620,routed checks,4,,,,,,,,make check-routed: PASS; worst output transition 0.198 ns at bist_rdata[15] with the fill; spares 2.48% in 288 groups and 65.6 um reach
scan_shift_v16,1e67620,routed checks,4,,,,,,,,make scan-shift SCAN_STAGE=6_final: SCAN SHIFT PASS through all nine chains
density_v16,1e67620,routed checks,4,,,,,,,,make density: own area PASS; lowest windows Metal2 25.81% Metal3 26.09% Metal4 28.45%; die Activ Metal2 Metal3 Metal4 and TopMetal2 under the kit's global minima for the chip to settle
path_groups_v16_base,1e67620,views,4,,0.108,,0.105,,,,make path-groups on the base views with the fill: every group meets setup and hold at every corner and mode; worst setup out_data[92] func slow; worst hold bank 2 A_DIN[13] func fast
respin_checks_v16,1e67620,respin checks,4,,0.108,,0.105,,,,make respin-checks on the respin rebuilt on the new base: XOR 0 layers below Metal1; 7 spares; own-area density PASS; path groups +0.108 and +0.105 ns
corr_v16,1e67620,views,4,,,,,,,,make correlation against signoff_v16_record: 90 listed endpoints within 0.004 ns without the fill; with the fill the difference is the fill's cost (worst -0.268 ns)
routed_image_v16,1e67620,picture,4,,,,,,,,make routed-image on the base after the ECO; runs/vqm_routed.png
fourstate_v16,1e67620,rtl-sim,4,,,,,,,,make fourstate: FOURSTATE PASS; 756 cycles checked
respin_v16,1e67620,respin,4,,,,,,0,,make respin-views respin-synth on the new base: overhead and refusal flag by the respin's scripts; 0 cells added or moved; 7 spares; ECO route clean; 12 minutes
ci_v16,bf1c3f1,ci,4,,,,,,,,.ci/run on a clean clone with an empty HOME beside a sign-off run: passed in 20 minutes 4 seconds of which the mutant check took 10.6 minutes at 4 jobs
traffic_frames,e76cbdf,rtl-sim,4,,,,,,,,make traffic random case with +frames=600 and 1500 after the frame tables grew to 4096: PASS on 4ac39df and on 7ac502b; a run of more than 4096 frames stops with an error
check_function_j8,7819664,sign-off,4,,,,,,,,make check-function with 8 jobs beside a sign-off run: lock design bench coverage mutants PASS in 10.6 minutes; mutants 28 of 30 and 18 of 20
signoff_v16_respin_record,1e67620,sign-off,4,54207,0.188,0.000,0.094,,0,1516806,signoff run signoff/vqm_respin.toml --record -j 12 on the respin rebuilt on the base of signoff_v16_record: SIGNOFF PASS (30 passed); frozen PASS with 0 cells added removed resized or moved and 108 nets rerouted; the kit's extra DRC rules clean; LVS clean; IR drop 0.088%; 61.59 mW; mutants 93% and 90%; 120 minutes; wrote the respin's rows of runs/signoff.csv
ci_v16b,f14068c,ci,4,,,,,,,,.ci/run on a clean clone with an empty HOME beside a sign-off run: passed in 15 minutes 56 seconds
signoff_v16_release,1e67620,sign-off,4,54327,0.188,0.000,0.094,,0,1516806,signoff run signoff/vqm.toml --release -j 12 on the build of signoff_v16_record: SIGNOFF PASS (30 passed); record 21 of 21 figures matched; the kit's extra DRC rules left out by the release bars; 69 minutes
signoff_v16_respin_release,1e67620,sign-off,4,54207,0.188,0.000,0.094,,0,1516806,signoff run signoff/vqm_respin.toml --release -j 12 on the build of signoff_v16_respin_record: SIGNOFF PASS (31 passed); frozen PASS; record 21 of 21 figures matched; the kit's extra DRC rules left out by the release bars; 63 minutes
ci_v16c,747ad08,ci,4,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 17 minutes 26 seconds
line_rate_before,3dfa704,rtl-sim,4,,,,,,,,make traffic case line_rate_mix on the RTL before the walk list: FAIL with 13 wire misses; ports 0 to 5 idle 303 to 2436 ns between frames and ports 6 and 7 dry 1091 to 2801 ns inside their second long frame; copy_hold high 58349 to 60716 ns and 60927 to 62849 ns; the same lines at 8 queues per port and on the respin's RTL
line_rate_after,37c158e,rtl-sim,4,,,,,,,,make traffic on the walk list: line_rate_mix PASS with every wire busy 100% from the start to its last frame and FREE_CELLS at 1024 5150 ns after the last beat out; free_cells random and cut_window PASS
line_rate_respin,37c158e,rtl-sim,4,,,,,,,,make traffic with TRAFFIC_RTL of make respin-rtl (revision 0x02): line_rate_mix free_cells random and cut_window PASS
line_rate_q8,37c158e,rtl-sim,8,,,,,,,,traffic bench copy with QUEUES_PER_PORT 8 outside the tree: line_rate_mix free_cells and random PASS
check_function_v17,37c158e,sign-off,4,,,,,,,,make check-function FUNCTION_JOBS=6: lock design bench coverage mutants PASS; 100% of 1528 lines and 526 branches; mutants 28 of 30 and 18 of 20 caught; survivors 13 14 106 110 as before; 10.6 minutes
bench_v17,37c158e,rtl-sim,4,,,,,,,,make bench (every bench run in Verilator): PASS
grt_v17,37c158e,global route,4,53509,-1.16,-4.39,,667,,,global route of the walk-list RTL at 8 threads: 173 tracks after the main route and 667 at the end of the stage after the repair resized 1108 cells and added 1724 hold buffers; worst path gate control scan_port to a window-end clock gate; over the limit of 500
grt_v17_scan_gates,37c158e,global route,4,53509,-1.32,-8.94,,2990,,,trial not kept: scan chains with the flops of each of 330 clock gates together along the snake; hold endpoints at the tree 534 against 1619 but 3306 tracks after the main route from long chain wires near the west edge
grt_v17_scan_segment,37c158e,global route,4,53509,-4.59,-35.69,,1689,,,trial not kept: flops of each clock gate together within 200 um of a 50 um band; hold endpoints at the tree 843; 204 tracks after the main route and 1689 at the end of the stage
grt_v17_hold_half,37c158e,global route,4,53509,-1.79,-2.21,,713,,,trial not kept: hold margin 0.05 ns in the global-route repair alone; 614 hold buffers against 1724 but 713 tracks at the end of the stage; the setup repair's 936 upsized cells drive the overflow
route_v17_spill,37c158e,detailed route,4,53509,,,,667,4062,,detailed route of grt_v17 at 8 threads with a one-off overflow limit of 700: 63116 violations after the first iteration and 4062 after the eleventh (about 100 minutes); most in the input strip and under the stream table; stopped
grt_v17_strip,a10e377,global route,4,53509,-1.12,-1.40,,324,,,input strip held to half density below the top of the upper banks (synthesis to global route at 6 threads): 239 tracks after the main route and 324 at the end of the stage; 583 hold buffers; within the limit of 500
