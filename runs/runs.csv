run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,record
r1,2026-12-23,28eb84b,synthesis,-,-,-,-,-,142085,31964,r1_first_synthesis.rst
r1,2026-12-23,28eb84b,detailed placement,-0.071,-2.585,0.011,-,-,-,-,r1_first_synthesis.rst
r1,2026-12-23,28eb84b,clock tree and repair,0.003,0.000,0.015,-,-,-,-,r2_first_layout.rst
r1,2026-12-23,28eb84b,global route,0.022,0.000,0.012,0,-,-,-,r2_first_layout.rst
r1,2026-12-23,28eb84b,final (flow timing),0.026,0.000,0.013,0,0,173953,26330,r2_first_layout.rst
r2,2026-12-23,54644e5,clock tree and repair,0.009,0.000,0.015,-,-,-,-,r2_first_layout.rst
r2,2026-12-23,54644e5,final (flow timing),0.032,0.000,0.012,0,0,174322,26394,r2_first_layout.rst
r4,2026-12-23,54644e5,whole sign-off,0.041,0.000,0.012,0,160,174322,26159,r4_whole_signoff.rst
r5,2026-12-23,3ba28df,clock tree and repair,0.018,0.000,0.015,-,-,-,-,r5_clock_and_v1.rst
r5,2026-12-23,3ba28df,global route,0.022,0.000,0.013,0,-,-,-,r5_clock_and_v1.rst
r5,2026-12-23,3ba28df,final (flow timing),0.033,0.000,0.012,0,0,170422,26039,r5_clock_and_v1.rst
r6,2026-12-23,3ba28df,whole sign-off (make signoff),0.041,0.000,0.012,0,0,170422,25804,r6_clean_signoff.rst
r7,2026-12-23,b97a8da,final (flow timing),-0.010,-0.010,0.011,0,0,171250,26188,r7_rm_rule.rst
r7,2026-12-23,b97a8da,whole sign-off (make signoff),0.044,0.000,0.011,0,0,171250,25953,r7_rm_rule.rst
r8,2026-12-23,43ef17a,final (flow timing by mode and corner),0.042,0.000,0.010,0,0,171166,25944,r8_closure.rst
r8,2026-12-23,43ef17a,whole sign-off (make signoff-record),0.042,0.000,0.010,0,0,171166,25944,r8_closure.rst
r9,2026-12-23,c003f1e,whole sign-off (make signoff on a clean checkout),0.042,0.000,0.010,0,0,171166,25944,r9_clean_compare.rst
r10,2026-12-23,b028caf,release 1.0 (make signoff and signoff run --release on a clean checkout),0.042,0.000,0.010,0,0,171166,25944,r10_release_1_0.rst
r11,2026-12-24,5d8a0f9,ECO 1 on the release 1.0 layout (make eco and signoff-record of the ECO configuration),0.042,0.000,0.010,0,0,171524,25976,r11_eco1.rst
r12,2026-12-24,538a099,release 1.1 (make signoff of both configurations and signoff run --release of the ECO on a clean checkout),0.042,0.000,0.010,0,0,171524,25976,r12_release_1_1.rst
r13,2026-12-24,fe7160c,release 1.2 trial of the whole flow and make signoff on the working checkout (electrical and record failed),0.040,0.000,0.007,-,0,154548,25049,r14_release_1_2.rst
r14,2026-12-24,ac39a32,release 1.2 (make signoff-record and make handoff on a clean checkout; --release not made),0.035,0.000,0.008,0,0,154393,24990,r14_release_1_2.rst
r15,2026-12-25,eb2ad15,release 1.2 (make signoff comparing with the record; make handoff and signoff run --release on a clean checkout),0.035,0.000,0.008,0,0,154393,24990,r15_release_1_2.rst
r16,2026-12-25,ff2387a,release 1.3 trials (base with spares and ECO 2 in the working checkout; no whole sign-off passed; power open; timing of trial r16b and cells and area of r16a),0.043,0.000,0.008,0,0,156137,25206,r16_release_1_3_trial.rst
r17,2026-12-25,774cab6,four defects mended and laid out anew with spare cells (make signoff-record in the working checkout: SIGNOFF PASS; own-agreement fails in shift SS; not a release),0.048,0.000,0.007,0,0,157175,25062,r17_mends.rst
r18,2026-12-26,8a91092,the sources of r17 laid out with the flow timer reading a gate's inputs one at a time as sign-off does (make signoff-record in the working checkout: SIGNOFF PASS; every own check passes; not a release),0.053,0.000,0.007,0,0,156783,25000,r18_agreement.rst
