run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,2026-12-20,uncommitted,3_place,-7.500,-8105.195,-0.699,,,7190926
002,2026-12-20,e878037,3_place,-3.516,-1026.328,-0.690,,,7186482
003,2026-12-20,uncommitted,3_place,-3.016,-307.632,-0.687,,,7187526
004,2026-12-20,uncommitted,3_place,-3.774,-383.076,-0.681,,,7190160
005,2026-12-20,uncommitted,3_place,-1.883,-298.551,-0.632,,,7167810
006,2026-12-20,30e22e2,3_place,-1.403,-296.631,-0.631,,,7167789
007,2026-12-20,a8a58b2,3_place,-3.229,-2158.144,-0.645,,,7475779
008,2026-12-20,uncommitted,3_place,-1.623,-361.041,-0.625,,,7478737
009,2026-12-20,9527f1f,3_place,-1.066,-25.861,-0.624,672,,7477855
020,2026-12-20,31d7eba,3_3_place_gp (equivalence),,,,,,
021,2026-12-20,b8ddbbe,3_place,-1.049,-12.621,-0.641,4806,,7487925
022,2026-12-20,ea22070,synthesis (core; NUM_DECODERS 1 and 2),,,,,,7068097
010,2026-12-20,uncommitted,4_cts,-4.916,-112.800,-0.821,,,7562464
011,2026-12-20,uncommitted,5_1_grt,-3.261,-24.904,0.064,553,,7643167
012,2026-12-20,2c2b379,5_1_grt,-3.262,-135.421,0.062,2,,7645992
013,2026-12-20,6dd8223,5_route,-3.017,-20.376,0.028,2,0,7646090
014,2026-12-20,6dd8223,5_4_eco,-3.029,-20.205,0.095,,0,7683942
023,2026-12-20,a0ed615,3_3_place_gp (equivalence),,,,,,
015,2026-12-20,81473b3,6_final,-2.873,-19.581,0.102,12,0,7694266
024,2026-12-20,893f943,6_final (GDS with fill and seal ring),0.018,0.000,0.097,5,0,7697223
025,2026-12-20,893f943,6_final (own checks and decks on run 024),,,,,,
026,2026-12-21,e379554,6_final (ECO rebuilt; GDS with fill and seal ring),-0.002,-0.002,0.096,5,0,7679936
027,2026-12-21,df97c3f,6_final (clean rebuild; GDS with fill and seal ring; sign-off figures),0.184,0.000,0.071,5,0,7699853
028,2026-12-21,df97c3f,decks alone on run 027's build (LVS passes; the deck finds 109 density markers),,,,,,
029,2026-12-22,5785906,decks alone on run 027's layout with the fill moved onto the 5 nm grid (DRC: 0 markers counted; LVS passes),,,,,0,
030,2026-12-22,b99aae1,6_final (clock report: trees without early branches; GRAM capture skew reported),,,,,,
032,2026-12-22,0dfd3cb,hand-off views of run 031's layout (make views: every view read back; models within 6 ps of flat timing but at rst_n and the pixel outputs),,,,,,
031,2026-12-22,0dfd3cb,6_final (clean rebuild with make signoff; the sign-off run ran out of memory at the decks; every check that ended passed),0.075,0.000,0.067,,0,
033,2026-12-22,e4fff43,6_final (clean rebuild; whole sign-off run stopped at hand-in in the decks; every check that ended passed but the listed routing top-layer item; rtl passes),,,,,,
034,2026-12-22,b9f5209,6_final (clean rebuild with make signoff; SIGNOFF OPEN with only the listed routing top-layer tool row open; own checks pass),0.075,0.000,0.067,,0,
035,2026-12-22,b9f5209,release 1.0 (signoff run --release on run 034's build: SIGNOFF FAIL on the listed routing top-layer tool row alone; make views read back every view),0.075,0.000,0.067,,0,
036,2026-12-23,5a4ecc7,5_1_grt (trial of the ICH, TAP and input-queue repairs on the frozen outline; stopped in detailed routing),-0.445,-4.675,0.098,,,
036,2026-12-23,3244a4c,5_4_eco (every repair; te at -0.008 ns until the ECO script fed te's pad buffer from its register; +0.010 ns after),-0.008,-0.008,0.098,,,
037,2026-12-23,4a17499,6_final (clean rebuild with make signoff; stopped in the decks after slack failed at -0.596 ns with sign-off's 1.12 slow-corner capacitance and one MBIST crossing was unlisted; every other check that ended passed),-0.596,-10.890,,,,
038,2026-12-23,ab6823f,6_final (run 037's build advanced to ab6823f: ECO with sign-off's slow-corner capacitance; SIGNOFF OPEN with the top-layer tool row and the listed throughput miss of cycles_late; own checks pass but throughput),0.023,0.000,0.084,,0,3209570
039,2026-12-23,197eeb0,6_final (clean build of 197eeb0 with make signoff: MBIST status crossing repaired; ECO buffers the extra rate-buffer pins of shared BIST nets and mends route markers; SIGNOFF FAIL on slack (byte_data[13] -0.450 ns func/bist slow; rst_n recovery -0.020 ns shift slow) and DRC density M2Fil.h; own checks pass but throughput),-0.450,-0.450,0.083,,2,3220912
040,2026-12-24,c93ddfa,6_final (clean build of 7719a3f to routing advanced to c93ddfa: ECO takes the old hold padding off the falling-edge byte registers and repairs shift-mode recovery; region fill of short Metal2 and Metal3 windows; SIGNOFF OPEN with the top-layer tool row and the listed throughput miss; own checks pass but throughput),0.186,0.000,0.083,,0,3220758
041,2026-12-24,be932fe,routing and crossings checks alone on run 040's layout (text changes of the MBIST status crossing; top-layer tool row tried again: same 60 bond-pad nets; crossings pass),,,,,,
