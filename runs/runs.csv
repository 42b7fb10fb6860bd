level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
dpt_lane,01-clock-tree-160um,dc032ff,cts,0.741,0.000,0.100,,,
dpt_lane,01-clock-tree,dc032ff,cts,0.947,0.000,0.101,,,428480
dpt_lane,02-global-route-0.65,d979c11,groute,0.959,0.000,0.100,3375,,
dpt_lane,02-global-route,d979c11,route,0.776,0.000,0.100,174,0,430156
dpt_lane,03-first-signoff,a4f3f63,signoff,0.800,0.000,0.089,174,0,430156
dpt_lane,04-gap-rows-trial,8ca9a38,signoff,1.117,0.000,0.103,0,0,428688
dpt_lane,05-thirteen-lag-trial,7bbd305,signoff,0.894,0.000,0.053,0,0,374853
dpt_lane,06-thirteen-lag-pass,7bbd305,signoff,0.894,0.000,0.053,0,0,374853
dpt_lane,07-freeze-outline-pass,ff9e24d,signoff,0.504,0.000,0.102,0,0,373946
kiewa_dpt,01-lane-banks,0b77f85,route,0.874,0.000,0.041,,0,
kiewa_dpt,02-port-budgets,80d0ace,route,0.320,0.000,0.055,,0,
kiewa_dpt,03-first-signoff,f80589b,signoff,0.765,0.000,0.078,7,0,439380
kiewa_dpt,04-final-lane-signoff,30a37c6,signoff,0.142,0.000,0.016,6,0,439100
dpt_lane,07-freeze-outline-pass-rerun,887df8a,signoff,0.504,0.000,0.102,0,0,373946
kiewa_dpt,05-top-signoff-pass,17c9686,signoff,0.142,0.000,0.016,6,0,439101
kiewa_dpt,06-release-run,e6d11a3,signoff,0.142,0.000,0.016,6,0,439101
dpt_lane,08-eco,6d70af6,eco,0.228,0.000,0.079,,0,373946
dpt_lane,08-eco-repair-trial,6d70af6,eco,0.048,0.000,0.050,,0,381724
kiewa_dpt,07-eco,6d70af6,eco,0.116,0.000,0.008,,0,439101
kiewa_dpt,07-eco-repair-trial,6d70af6,eco,0.117,0.000,0.070,,0,443474
kiewa_dpt,07-eco-stress-trial,6d70af6,eco,0.111,0.000,-0.390,,0,509032
kiewa_dpt,08-eco-hold-margin,d190cc2,eco,0.116,0.000,0.104,,0,439330
dpt_lane,handoff/01-views,7e1772e,handoff,0.504,0.000,0.102,,,
kiewa_dpt,handoff/01-views,7e1772e,handoff,0.142,0.000,0.016,,,
kiewa_dpt,09-pre-release,1aeeda2,signoff,0.142,0.000,0.122,,0,439330
kiewa_dpt,reports/04-clock-report,1aeeda2,clock-report,,,0.082,,,
dpt_lane,reports/paths-02,1aeeda2,paths,0.504,,0.102,,,
kiewa_dpt,reports/paths-02,1aeeda2,paths,0.142,,0.122,,,
kiewa_dpt,10-release-1.0,eeb9044,signoff,0.142,0.000,0.122,,0,439330
kiewa_dpt,handoff/02-models,6d5bfae,handoff,0.142,0.000,0.123,,,
dpt_lane,eco/02-edge-fit-eco,9d0014c,signoff,0.495,0.000,0.105,,0,374949
kiewa_dpt,eco/02-edge-fit-eco,9d0014c,signoff,0.142,0.000,0.121,,0,444675
dpt_lane,eco/03-release-1.1,b67c0b3,signoff,0.495,0.000,0.105,,0,374949
kiewa_dpt,eco/03-release-1.1,b67c0b3,signoff,0.142,0.000,0.121,,0,444675
dpt_lane,grade/01-first-build,a70d132,place,0.133,0.000,-0.670,,,
dpt_lane,grade/01-first-build,a70d132,cts,0.129,0.000,0.102,,,
dpt_lane,grade/01-first-build,a70d132,route,0.235,0.000,0.094,,,
kiewa_dpt,grade/01-first-build,a70d132,place,0.342,0.000,-0.656,,,
kiewa_dpt,grade/01-first-build,a70d132,cts,-0.072,-0.185,0.130,,,
kiewa_dpt,grade/01-first-build,a70d132,groute,-0.069,,0.011,,,
kiewa_dpt,grade/01-first-build,a70d132,route,0.295,0.000,0.029,,,
dpt_lane,grade/01-first-build,756e212,signoff,0.253,0.000,0.101,,0,376526
kiewa_dpt,grade/01-first-build,756e212,signoff,0.341,0.000,0.128,,0,444475
kiewa_dpt,grade/01-first-build,31f0846,handoff,0.341,0.000,0.128,,,
dpt_lane,grade/02-release-2.0,31f0846,signoff,0.253,0.000,0.101,,0,376526
kiewa_dpt,grade/02-release-2.0,31f0846,signoff,0.341,0.000,0.128,,0,444475
dpt_lane,r2p1/02-first-build,8ff671a,signoff,0.203,0.000,0.107,,0,384070
kiewa_dpt,r2p1/02-first-build,8ff671a,signoff,0.318,0.000,0.129,,0,455080
dpt_lane,r2p1/03-release-2.1,fa00d15,signoff,0.203,0.000,0.107,,0,384070
kiewa_dpt,r2p1/03-release-2.1,fa00d15,signoff,0.318,0.000,0.129,,0,455080
kiewa_dpt,r2p2/01-eco-trials-first-route,ad55856,eco,0.066,0.000,-0.392,,0,455081
kiewa_dpt,r2p2/01-eco-trials-signoff,ad55856,signoff,0.310,0.000,0.110,,0,455081
kiewa_dpt,r2p2/02-eco-signoff,4aacd7a,signoff,0.319,0.000,0.078,,0,455081
kiewa_dpt,r2p2/03-release-2.2,b476fdc,signoff,0.319,0.000,0.078,,0,455081
dpt_lane,r3p0/01-first-pass,19711a7,signoff,0.417,0.000,0.102,,0,357865
kiewa_dpt,r3p0/01-first-pass,19711a7,signoff,0.335,0.000,0.079,,0,453760
dpt_lane,r3p0/02-signoff,3660d5b,signoff,0.417,0.000,0.102,,0,357865
kiewa_dpt,r3p0/02-signoff,3660d5b,signoff,0.320,0.000,0.118,,0,454273
dpt_lane,r3p0/04-closure,8197131,release,0.417,0.000,0.102,,0,357865
kiewa_dpt,r3p0/04-closure,8197131,release,0.320,0.000,0.118,,0,454273
dpt_lane,r3p0/05-release-3.0,1e26c75,release,0.417,0.000,0.102,,0,357865
kiewa_dpt,r3p0/05-release-3.0,1e26c75,release,0.320,0.000,0.118,,0,454273
dpt_lane,r4p0/02-first-pass,b3026cb,signoff,0.336,0.000,0.116,,0,335755
kiewa_dpt,r4p0/02-first-pass,b3026cb,signoff,0.333,0.000,0.126,,0,378143
dpt_lane,r4p0/03-correlation,956fc6f,signoff,0.078,0.000,0.098,,0,335811
kiewa_dpt,r4p0/03-correlation,956fc6f,signoff,0.337,0.000,0.100,,0,378417
dpt_lane,r4p0/04-release-4.0,73236ad,release,0.078,0.000,0.098,,0,335811
kiewa_dpt,r4p0/04-release-4.0,73236ad,release,0.337,0.000,0.100,,0,378417
kiewa_dpt,r4p0/05-reset-crossings,0a43c2e,signoff,0.336,0.000,0.116,,0,379391
dpt_lane,r4p0/05-reset-crossings,7481fcb,release,0.078,0.000,0.098,,0,335811
kiewa_dpt,r4p0/05-reset-crossings,7481fcb,release,0.336,0.000,0.116,,0,379391
kiewa_dpt,r3p0/06-reset-crossings,7481fcb,signoff,0.326,0.000,0.116,,0,453455
