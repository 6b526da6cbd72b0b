run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
slice-first-real-1200,4_place,-0.817,-108.359,-0.619,-,-,1410696
slice-first-real-1320,8_final,0.683,0.000,0.075,1,0,1412057
slice-metal2-adjustment,8_final,0.561,0.000,0.085,0,0,1412057
flow-clock-built-reference,6_groute,0.736,0.000,0.100,0,-,1412057
slice-final,9_eco,0.820,0.000,0.100,0,0,1412057
top-spine-280,6_groute,0.070,0.000,0.102,22723,-,6646710
top-spine-280-metal2,6_groute,0.230,0.000,0.094,17075,-,6646710
top-spine-460,6_groute,0.354,0.000,0.102,80,-,7072078
top-spine-460-pins,6_groute,0.859,0.000,0.097,8,-,7072078
top-spine-460-metal4,9_eco,0.532,0.000,0.100,0,0,7048146
top-slice-halos,6_groute,0.489,0.000,0.100,12,-,7048146
top-spine-480,9_eco,1.109,0.000,0.095,1,0,7092036
top-final,9_eco,1.009,0.000,0.104,0,0,7092036
slice-port-buffers-metal4-0.15,9_eco,0.752,0.000,0.100,1,0,1412057
slice-port-buffers,9_eco,0.753,0.000,0.100,0,0,1412057
top-port-buffers,9_eco,1.253,0.000,0.101,3,0,7092036
top-assist-south-465,6_groute,0.953,0.000,0.101,24,-,7058851
top-assist-south-480,6_groute,0.602,0.000,0.108,13,-,7092036
top-assist-north-480,6_groute,0.725,0.000,0.104,24,-,7092036
top-edge-bars,9_eco,1.036,0.000,0.100,1,0,7092036
signoff-slice-final,signoff,0.763,0.000,0.100,-,0,1412057
signoff-top-final,signoff,1.111,0.000,0.099,-,0,7092036
slice-review-cases,9_eco,0.749,0.000,0.101,6,0,1417046
top-review-cases,9_eco,0.737,0.000,0.101,8,0,7092000
signoff-slice-review-cases,signoff,0.767,0.000,0.096,-,0,1417046
signoff-top-review-cases,signoff,0.767,0.000,0.097,-,0,7092000
signoff-top-access-time,signoff,0.767,0.000,0.097,-,0,7092000
signoff-slice-access-time,signoff,0.767,0.000,0.096,-,0,1417046
signoff-slice-clean-checkout,signoff,0.767,0.000,0.096,-,0,1417046
signoff-top-clean-checkout,signoff,0.767,0.000,0.097,-,0,7092000
slice-width-48,9_eco,0.837,0.000,0.101,0,0,1309770
top-width-48,9_eco,1.411,0.000,0.103,0,0,6639343
signoff-slice-width-48,signoff,0.831,0.000,0.095,-,0,1309770
signoff-top-width-48,signoff,1.406,0.000,0.099,-,0,6639343
signoff-slice-clean-f9de3db,signoff,0.831,0.000,0.095,-,0,1309770
signoff-top-clean-f9de3db,signoff,1.406,0.000,0.099,-,0,6639343
top-pins-middle-channel-rows,6_groute,0.570,0.000,0.090,2820,-,6021224
top-pins-middle-repeater-row,9_eco,0.930,0.000,0.102,35,0,6059087
top-pins-middle-density-trial,6_groute,-,-,-,6841,-,6059087
top-pins-middle-slice-inset,9_eco,0.970,0.000,0.101,60,0,6098968
top-spine-tm1-151,9_eco,0.881,0.000,0.100,17,0,6098968
signoff-slice-core-inset,signoff,0.810,0.000,0.088,-,0,1319300
signoff-top-pins-middle-first,signoff,0.962,0.000,0.097,-,0,6099000
top-grid-pairs-tm2-10,9_eco,0.755,0.000,0.103,18,0,6098968
signoff-slice-record-0dcbf00,signoff,0.810,0.000,0.088,-,0,1319296
signoff-top-record-0dcbf00,signoff,0.792,0.000,0.106,18,0,6098968
release-1.0-slice-36e2566,signoff,0.810,0.000,0.088,-,0,1319296
release-1.0-top-36e2566,signoff,0.792,0.000,0.106,18,0,6098968
apb-clock-sw-two-delays,signoff,0.421,0.000,0.101,-,0,6098968
apb-clock-sw-pin-numbers,signoff,0.717,0.000,0.096,26,0,6098968
apb-clock-southwest-record,signoff,0.875,0.000,0.092,25,0,6098968
release-1.1-slice-2688ff3,signoff,0.810,0.000,0.088,-,0,1319296
release-1.1-top-2688ff3,signoff,0.875,0.000,0.092,25,0,6098968
drift-eco-slice-record,signoff,0.810,0.000,0.089,-,0,1319296
drift-eco-top-record,signoff,0.714,0.000,0.092,25,0,6098968
release-1.2-slice-eco-0cb0ffe,signoff,0.810,0.000,0.089,-,0,1319296
release-1.2-top-eco-0cb0ffe,signoff,0.714,0.000,0.092,25,0,6098968
release-1.3-rtl-no-spares-top,9_eco,0.641,0.000,-,77,0,6098968
release-1.3-seven-groups-slice,9_eco,0.852,0.000,0.102,-,0,1319296
release-1.3-seven-groups-top,9_eco,0.691,0.000,0.105,141,0,6098968
spares-kmeans-20-slice,9_eco,0.867,0.000,0.101,-,0,1319296
spares-kmeans-20-top,9_eco,0.931,0.000,0.102,262,0,6098968
top-groute-200-iterations,6_groute,-,-,-,262,-,6098968
top-groute-full-reroute,6_groute,-,-,-,251,-,6098968
top-band-density-cap-40,6_groute,0.647,0.000,0.095,472,-,6098968
spares-kmeans-28-slice,9_eco,0.811,0.000,0.099,-,0,1319296
spares-kmeans-32-top,9_eco,0.815,0.000,0.105,129,0,6098968
release-1.3-slice-b6763fc,9_eco,0.845,0.000,0.101,-,0,1319296
release-1.3-top-b6763fc,9_eco,0.924,0.000,0.104,217,0,6098968
outline-kept-slice,9_eco,0.831,0.000,0.100,-,0,1319296
outline-kept-top,9_eco,0.706,0.000,0.103,145,0,6098968
release-1.3-slice-cef32a8,9_eco,0.737,0.000,0.100,-,0,1319296
release-1.3-top-cef32a8,9_eco,1.022,0.000,0.106,25,0,6098968
release-1.3-slice-record,signoff,0.733,0.000,0.094,-,0,1319296
release-1.3-top-record,signoff,1.055,0.000,0.101,25,0,6098968
top-groute-release-1.4,6_groute,0.704,0.000,0.098,25,-,6098968
top-groute-attempt-1,6_groute,0.289,0.000,0.103,1202,-,6098968
top-groute-attempt-2,6_groute,0.888,0.000,0.104,164,-,6098968
top-groute-attempt-3,6_groute,0.338,0.000,0.102,68,-,6098968
release-1.5-slice-record,signoff,0.755,0.000,0.099,-,0,1319296
release-1.5-top-record,signoff,1.031,0.000,0.107,38,0,6098968
scan-enable-timing-slice,signoff,0.755,0.000,0.099,-,0,1319296
scan-enable-timing-top,signoff,1.031,0.000,0.100,38,0,6098968
