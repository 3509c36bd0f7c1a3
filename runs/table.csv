run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial-l-outline,2026-12-23,uncommitted,3_place and global route without tree,-45.8,-45.8,-11.0,0,not run,18370,46561
rtl-first,2026-12-23,uncommitted,3_place and global route without tree,-377.8,-38820.4,-13.2,0,not run,28603,129700
rtl-ci,2026-12-23,uncommitted,3_place (make flow-ci),-112.9,-22942.2,-9.3,not run,not run,25662,99976
outline-275,2026-12-23,322c414,3_place (make flow-ci from a clean clone),-85.4,-11619.3,not run,not run,not run,25515,100003
place-aa4b158,2026-12-23,aa4b158,3_place (make flow-ci from a clean clone),-110.4,-20771.5,not run,not run,not run,not measured,not measured
place-e4db97a,2026-12-24,e4db97a,3_place (make place),-49.3,-2105.1,-4.9,not run,not run,not measured,99953
freeze-place,2026-12-24,d05ec54,3_place (make place),-33.8,-999.2,-11.0,not run,not run,25548,98725
first-pass,2026-12-24,d05ec54 (flow fed569a),6_final and signoff run,-36.3,-720.7,-3.3,0,0 (routing); 0 (drc),14505,108040
freeze-grt,2026-12-24,b2e8e08 (RTL d3051f2),5_1_grt (stopped before detailed routing),-73.1,-1783.0,10.0,0,not run,not measured,107510
judge-grt,2026-12-24,a2ffb00 (make grt from a clean clone),5_1_grt,-34.9,-49.0,not read,0,not run,not measured,not measured
release-1.0,2026-12-24,a2ffb00 (make signoff from a clean clone),6_final and signoff run,-62.7,-581.8,3.2,0,0 (routing); 0 (drc),14158,102945
post-1.0-grt,2026-12-24,9d4b5ec (make signoff from a clean clone, stopped in detailed routing),5_1_grt,0.2,0.0,10.0,0,not run,not measured,101859
post-1.0-signoff,2026-12-24,a975cde (make signoff from a clean clone),6_final and signoff run,6.4,0.0,-9.3,0,0 (routing); 0 (drc),14195,101862
post-1.0-eco,2026-12-24,99a0ba5 (ECO step onward on the routed block of post-1.0-signoff),6_final and signoff run,6.4,0.0,-9.7,0,0 (routing); 0 (drc),14195,101866
sram-lead-fast-feed,2026-12-24,4d9f8d1 (branch; tree step and global route on the placement of 1858955),5_1_grt,-2.6,-3.4,10.0,0,not run,not measured,102322
clock-late-leaves,2026-12-25,3787821 (branch; tree step on the placement of 1858955),4_1_cts,-0.3,-0.3,9.9,not run,not run,not measured,not measured
release-1.1,2026-12-25,1858955 (make signoff from a clean clone),6_final and signoff run,6.4,0.0,1.9,0,0 (routing); 0 (drc),14196,101870
spares-grt,2026-12-25,af84b49 (working tree; placement to global route from the floorplan of release 1.1),5_1_grt,0.0,0.0,10.0,0,not run,not measured,103688
release-1.2,2026-12-25,89dbea4 (make signoff from a clean clone; stopped in the ECO stage; signoff run without the ECO stage),6_final without ECO and signoff run,-1.8,-1.8,-14.7,0,0 (routing); passed (drc),14572,103202
release-1.2,2026-12-25,f28243c (make signoff in the clone of 660be17's clean run; ECO stage onwards at f28243c),6_final and signoff run,4.9,0.0,5.4,0,0 (routing); 0 (drc),14365,103208
release-1.2,2026-12-25,10a4f4d (make signoff as one command from a clean clone; the release),6_final and signoff run,4.9,0.0,5.4,0,0 (routing); 0 (drc),14365,103208
release-1.3,2026-12-25,75de231 (make eco on the release 1.2 release run's final database; eco-signoff with signoff/fxe_eco1.toml),6_final of eco1 and signoff run,4.9,0.0,3.8,0,0 (routing); 0 (drc),14365,103208
release-1.4,2026-12-26,09db2f7 (make gds at 1a10385 and make signoff at 09db2f7 in one clean clone; the release),6_final and signoff run,2.8,0.0,1.2,0,0 (routing); 0 (drc),14302,102765
release-1.5,2026-12-26,a84e6a2 (make gds at 32f35b6 and make signoff at a84e6a2 in one clean clone; the release),6_final and signoff run,4.5,0.0,2.8,0,0 (routing); 0 (drc),14298,102741
