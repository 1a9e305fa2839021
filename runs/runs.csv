run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record,full_mw,half_mw
tile synthesis by flags at 80/96/112 registers,prf_tile,d1cb346,synthesis,+1.9,0,,,,2032.2,commit message of d1cb346,,
tile first placement,prf_tile,70120cf,global placement,+28.9,0,+1.3,144,,2608.4,prf_tile_global_route.rst,,
tile spread placement and layer adjustments,prf_tile,ffd787a,global route,,,,0,,,prf_tile_global_route.rst,,
tile clock tree,prf_tile,ffd787a,clock tree,+4.7,0,+10.1,,,,prf_tile_clock_tree.rst,,
tile route and views,prf_tile,ffd787a,final (sign-off timing),+22.3,0,+10.3,0,0,2705.7,prf_tile_route.rst,,
top first placement,prf_top,97c49cf,global placement,-277.7,-8889.6,-6.4,,,1918.9,prf_top_place.rst,,
top trunks on M6 and M7,prf_top,97c49cf,global placement,+80.0,0,,,,,prf_top_trunks.rst,,
top route on provisional tile views,prf_top,97c49cf,final,+35.7,0,+10.6,0,0,,prf_top_route.rst,,
top route on the tile's final views,prf_top,2da7a08,whole sign-off (FAIL on ir and structure and crossings),+79.3,0,+7.1,0,0,1989.9,prf_top_signoff.rst,,
flat timing of both levels,prf_top,2da7a08,final,+69.6,0,+7.4,,,,doc/measurements.rst,,
tile whole sign-off,prf_tile,8e0b1ee,whole sign-off (PASS),+22.3,0,+10.3,0,0,2705.7,prf_tile_signoff.rst,,
top grid with pads and dense M8 and M9,prf_top,9a5fdab,final (power and ir),+78.2,0,+8.6,0,0,1923.1,prf_top_grid.rst,,
top whole sign-off,prf_top,9a5fdab,whole sign-off (PASS),+78.2,0,+8.6,0,0,1923.1,prf_top_signoff.rst,,
flat timing of both levels,prf_top,9a5fdab,final,+68.9,0,+1.9,,,,doc/measurements.rst,,
make signoff from a clean checkout,prf_top,7f1c73a,whole sign-off of both levels (PASS),+78.2,0,+8.6,0,0,1923.1,release_signoff.rst,,
tile sign-off with the release bars,prf_tile,8e0b1ee,release sign-off (PASS),+22.3,0,+10.3,0,0,2705.7,prf_tile_release.rst,,
top port hold offset 10 ps,prf_top,29494db (draft),flat timing,+67.5,0,+8.9,,,,flat_hold.rst,,
top port hold offset 12 ps,prf_top,29494db (draft),flat timing,+42.4,0,+8.3,,,,flat_hold.rst,,
top port hold offset 12 ps kept after the tree,prf_top,29494db,flat timing,+61.8,0,+11.0,,,,flat_hold.rst,,
top sign-off with the release bars,prf_top,29494db,release sign-off (PASS),+72.7,0,+10.6,0,0,1953.7,prf_top_release.rst,,
make signoff from a clean checkout of release-1.0,prf_top,ccfcfd3,release sign-off of both levels (PASS),+72.7,0,+10.6,0,0,1953.7,release_1_0.rst,,
ECO first run on the frozen top,prf_top_eco,fe902cd,ECO sign-off (FAIL: levels read a stale tile run; record missing),+71.3,0,+10.8,0,0,1956.5,eco_1.rst,,
ECO with the dead gate's one-pin net removed,prf_top_eco,ff2003b,ECO sign-off with --record (FAIL: levels read the tile run while it ran),+71.3,0,+10.8,0,0,1956.5,eco_1.rst,,
make signoff from a clean checkout of 92093e0 (release 1.1 attempt),prf_top_eco,92093e0,release sign-off (FAIL: power_mw recorded without the tiles),+71.3,0,+10.8,0,0,1956.5,release_1_1.rst,,
make signoff from a clean checkout of 3889d4e (release 1.1 attempt),prf_top_eco,3889d4e,release sign-off (FAIL: rebuilt manifest named an older commit of the ECO's scripts),+71.3,0,+10.8,0,0,1956.5,release_1_1.rst,,
make signoff from a clean checkout of release 1.1 (90ac97a),prf_top_eco,90ac97a,"release sign-off of the tile, the frozen top and the ECO (PASS)",+71.3,0,+10.8,0,0,1956.5,release_1_1.rst,,
grade first placement and tree at 1.052 ns (release 1.1 settings),prf_tile_950,80b1369,clock tree,-142.1,-12738.6,+10.0,,,,grade_950_closure.rst,,
grade first placement and tree at 1.052 ns (release 1.1 settings and tile views),prf_top_950,80b1369,clock tree,-65.3,-8154.1,+7.6,,,,grade_950_closure.rst,,
tile levers on the tree: ICGx3 SLVT row gates without tree buffers and SLVT (scratch),prf_tile_950,80b1369,clock tree,-51.5,,,,,,grade_950_closure.rst,,
grade first full layout (wr_valid 700 ps),prf_tile_950,63cca3f,whole sign-off (FAIL: record only),+21.0,0,+7.2,0,0,2736.7,grade_950_closure.rst,,
grade first full layout,prf_top_950,63cca3f,sign-off --only (PASS on 28 checks),+22.8,0,+5.0,0,0,1861.0,grade_950_closure.rst,,
dont-use list before every repair,prf_top_950,0e9c3f8 (draft),final (flow),-25.9,,,0,,,grade_950_closure.rst,,
tiles' scan outputs on M6 and M7,prf_top_950,0e9c3f8 (draft),flat timing (FAIL),-9.9,,+6.3,0,,,grade_950_closure.rst,,
every leaf gate of the tile as ICGx3 SLVT (reverted),prf_top_950,0e9c3f8 (draft),flat timing (FAIL),-14.8,,-6.1,0,,,grade_950_closure.rst,,
routed top swapped within 45 ps,prf_top_950,0e9c3f8 (draft),flat timing,-0.0,,+6.3,0,,,grade_950_closure.rst,,
tile's scan outputs held to 30% of the period,prf_top_950,0e9c3f8,flat timing (PASS),+35.4,0,+3.1,0,,,grade_950_closure.rst,,
grade sign-off with --record,prf_tile_950,c8ee5f7,whole sign-off (PASS),+17.1,0,+12.1,0,0,2769.5,release_1_2.rst,,
grade sign-off with --record,prf_top_950,76c563f,whole sign-off (PASS),+24.8,0,+2.6,0,0,1898.1,release_1_2.rst,,
make signoff from a clean checkout of release 1.2 (c17a7c4),prf_top_950,c17a7c4,release sign-off of releases 1.0.1 and 1.1 and the 950 MHz grade (PASS),+24.8,0,+2.6,0,0,1898.1,release_1_2.rst,,
T1 tree above the gates in 8 k-means groups of BUFx6f,prf_tile_lp,9ee7318 (draft),clock tree,-41.3,,,,,,power_recovery.rst,,
T2 groups of equal count with a BUFx16f root,prf_tile_lp,9ee7318 (draft),clock tree,-29.3,,,,,,power_recovery.rst,,
T3 stock tree limited to BUFx4f to BUFx8 (comparison),prf_tile_lp,9ee7318 (draft),final (flow),-3.7,,,,,,power_recovery.rst,,
T4 groups balanced by sizing; power trial with release 1.1's top (router's SPEF),prf_tile_lp,9ee7318 (draft),routed,+11.8,,,,,,power_recovery.rst,30.329,17.346
T6 row gates ICGx2 driving their flops (rejected),prf_tile_lp,9ee7318 (draft),routed,+9.1,,,,,,power_recovery.rst,,
T7 row gates ICGx4 driving their flops (rejected; top P2 -37.9 ps),prf_tile_lp,9ee7318 (draft),routed,+12.7,,,,,,power_recovery.rst,,
T8 16 groups of 8 gates (rejected),prf_tile_lp,9ee7318 (draft),routed,+6.0,,,,,,power_recovery.rst,,
T9 LVT row gates,prf_tile_lp,9ee7318 (draft),timing sign-off (PASS),+20.8,,+10.5,,,,power_recovery.rst,,
T11 candidate A: leakage stage keeping port paths; sign-off without views,prf_tile_lp,9b8b6f6,whole sign-off (views not yet made),+15.8,0,+11.4,0,0,2703.4,power_recovery.rst,,
candidate A power at SS seed 3 with top P6 (goal 57% missed),prf_top_lp,9b8b6f6,power report SS seed 3 (FAIL goal),,,,,,,power_recovery.rst,29.646,16.946
T16 RVT row gates with BUFx10 below them (rejected),prf_tile_lp,9b8b6f6 (draft),routed,+1.2,,,,,,power_recovery.rst,,
T17 candidate B: wr_valid budget 720 ps and RVT row gates,prf_tile_lp,f080ddc,whole sign-off (views not yet made),+32.0,0,+11.4,0,0,2702.0,power_recovery.rst,,
candidate B power at SS seed 3 with top P7 (goal 57% missed),prf_top_lp,f080ddc,power report SS seed 3 (FAIL goal),,,,,,,power_recovery.rst,29.869,17.049
T18 no root buffer above the gates and port paths to 80 ps (rejected; top P9 +4.6 ps),prf_tile_lp,f080ddc (draft),routed,+24.9,,,,,,power_recovery.rst,,
P5 top's tree limited to BUFx4f to BUFx12f (rejected),prf_top_lp,9ee7318 (draft),final (flow),+29.6,0,,,,,power_recovery.rst,,
P6 top on candidate A's views,prf_top_lp,9b8b6f6,timing sign-off (PASS),+37.4,0,+7.2,,,,power_recovery.rst,,
P7 top on candidate B's views,prf_top_lp,f080ddc,timing sign-off (PASS),+55.4,0,+10.2,,,,power_recovery.rst,,
P8 P5's tree settings on candidate B's views (rejected),prf_top_lp,f080ddc (draft),final (flow),+14.6,0,,,,,power_recovery.rst,,
P9 top on T18's views with the leakage stage (rejected),prf_top_lp,f080ddc (draft),final (flow),+4.6,0,,,,,power_recovery.rst,,
A4 top's single-gate clock buffers merged onto the strongest under each net (rejected),prf_top_lp,52ec706 (draft; lp/trials),final (flow),+35.5,0,+6.7,,,,power_recovery.rst (SS seed 3 with the router's parasitics),30.655,17.428
A4b A4 with the top's clock buffers sized with arrivals held (rejected),prf_top_lp,52ec706 (draft; lp/trials),final (flow),+33.0,0,+7.6,,,,power_recovery.rst,,
A5 merges only with arrivals held within 3 ps then sizing (rejected),prf_top_lp,52ec706 (draft; lp/trials),final (flow),+57.2,0,+3.8,,,,power_recovery.rst (SS seed 3 with the router's parasitics),30.739,17.503
make signoff from a clean checkout of release 1.3 (52ec706),prf_top_lp,52ec706,"release sign-off of releases 1.0.1 to 1.3, seven configurations (PASS); exit 2 on release 1.3's SS goal at seed 3",+55.4,0,+10.2,,0,,release_1_3.rst,29.869,17.049
"views of release 1.1 against flat timing at 3 slews, 3 loads, both modes (make handoff-eco-arcs-span)",prf_top_eco,22c8346,"hand-off views, both levels, SS and FF (PASS, largest optimism +0.79 ps)",,,,,,,handoff_views.rst,,
tile synthesis at 96 registers,prf_tile_r96,444b403,synthesis,-144.4,,,,,2051.9,derivative_96.rst (14496 cells),,
top synthesis at 96 registers,prf_top_r96,444b403,synthesis,,,,,,1051.5,derivative_96.rst (7552 cells),,
first tile layout at 96 registers with release 1.3's levers (release layout),prf_tile_r96,444b403,final (sign-off),+34.6,0,+9.6,3,0,4504.9,derivative_96.rst (SIGNOFF PASS),,
first top layout at 96 registers with release 1.3's levers (release layout),prf_top_r96,444b403,final (sign-off),+41.1,0,+5.8,0,0,48684,derivative_96.rst (30 checks passed; power-table faults before the reference),27.028,15.402
flat timing of the derivative's first layouts,prf_top_r96,444b403,flat (SS setup / FF hold),+41.0,,+6.3,,,,derivative_96.rst,,
power reference of the derivative (SS seed 1),prf_top_r96,444b403,power (SS seed 1),,,,,,,reference-power.txt in r96/,27.028,15.402
make signoff from a clean checkout of release 1.4 (040e376),prf_top_r96,040e376,"release sign-off of releases 1.0.1 to 1.4, nine configurations (PASS); exit 2 on release 1.3's SS goal at seed 3",+41.1,0,+5.8,,0,48684,release_1_4.rst,27.028,15.402
first spare-cell base tile (21 groups),prf_tile_spare,c230367,final (sign-off),+34.5,0,+9.5,,0,4504.9,spare_base.rst (SIGNOFF PASS; power table failed review row M3),,
first spare-cell base top (16 groups),prf_top_spare,c230367,final (sign-off),+38.9,0,+7.2,,0,48684,spare_base.rst (every check but faults; power table failed review row M3),,
change 2 on the first base,prf_top_eco2,221c54a,final (sign-off),+39.7,0,+8.1,,0,48684,eco_2.rst (SIGNOFF PASS; base then laid out again),,
fixed spare-cell base tile (16 groups),prf_tile_spare,663fc86,final (sign-off),+36.2,0,+10.3,,0,4504.9,spare_base.rst (SIGNOFF PASS),,
fixed spare-cell base top (11 groups),prf_top_spare,663fc86,final (sign-off),+45.1,0,+6.0,,0,48684,spare_base.rst (SIGNOFF PASS),27.528,15.765
flat timing of the fixed base,prf_top_spare,663fc86,flat (SS setup / FF hold),+31.4,,+5.8,,,,spare_base.rst,,
change 2 on the fixed base,prf_top_eco2,434f220,final (sign-off),+46.3,0,+5.2,,0,48684,eco_2.rst (SIGNOFF PASS; 0 cells added/removed/moved/resized; 33 nets rerouted),27.529,15.766
flat timing of change 2,prf_top_eco2,434f220,flat (SS setup / FF hold),+31.4,,+5.3,,,,eco_2.rst,,
spare tile placement check (first run in CI's steps),prf_tile_spare,0208163,global placement,,,,,,,ci_release_1_5.rst (FAIL: 448 spare supply pins unconnected and a library warning in the endpoint report),,
spare tile placement check after the supply fix,prf_tile_spare,cfd678d,global placement,+34.6,0,+1.1,,,2338,ci_release_1_5.rst (PASS with floorplan/chains and equivalence),,
"views of release 1.5 against flat timing at 3 slews, 3 loads, both modes (make r15-handoff-arcs-span), views of 9b1623d",prf_top_eco2,4d8526f,"hand-off views, both levels, SS and FF (FAIL: tile 288 and top 2,592 faults; the top model had no arc to 36 scan outputs)",,,,,,,release_1_5.rst,,
"views of release 1.5 against flat timing at 3 slews, 3 loads, both modes (make r15-handoff-arcs-span), top model with scan_en free",prf_top_eco2,5aa1560,"hand-off views, both levels, SS and FF (PASS, largest optimism +0.95 ps)",,,,,,,release_1_5.rst,,
CI (.ci/run) at nice 19 beside the release run,prf_top_eco2,568654e,"CI (PASS, 1,274 s)",,,,,,,ci_release_1_5.rst,,
make signoff from a clean checkout of release 1.5 (5aa1560),prf_top_eco2,5aa1560,"release sign-off of releases 1.0.1 to 1.5, twelve configurations (PASS); exit 2 on release 1.3's SS goal at seed 3",+46.3,0,+5.2,,0,48684,release_1_5.rst,,
CI (.ci/run) alone on the machine,prf_top_eco2,8a2740f,"CI (PASS, 406 s)",,,,,,,ci_release_1_5.rst,,
