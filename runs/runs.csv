run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
slc-place-1,slc,place,0.000,0.000,-0.008,42,,4281.8,8a69dce
rec-place-1,rec,place,0.000,0.000,-0.007,0,,3345.9,8a69dce
slc-place-0,slc,place,0.000,0.000,,,,4098.5,
slc-place-2,slc,place,0.000,0.000,-0.008,0,,4280.4,ca69a3a
darter-place-1,darter,place,-0.314,-4.588,0.008,,,,
darter-place-2,darter,place,0.000,0.000,0.023,,,765.4,6dc082c
darter-groute-1,darter,groute,,,,351,,765.4,
darter-groute-2,darter,groute,0.000,0.000,0.021,0,,765.4,6dc082c
slc-cts-1,slc,cts,0.000,0.000,0.004,,,4848.2,af4bde6
slc-grt-1,slc,groute,0.000,0.000,0.004,0,,4939.5,af4bde6
rec-cts-1,rec,cts,0.000,0.000,0.005,,,4058.1,af4bde6
rec-grt-1,rec,groute,0.000,0.000,0.005,0,,4080.4,af4bde6
slc-synth-1,slc,synth,,,,,,,69c4d0b
slc-route-1,slc,droute,,,,0,15851,4939.5,af4bde6
rec-route-1,rec,droute,,,,0,13507,4080.4,af4bde6
slc-grt-2,slc,groute,0.000,0.000,-0.011,0,,5005.3,33f8b07
rec-grt-2,rec,groute,0.000,0.000,0.005,0,,4082.2,33f8b07
slc-route-2,slc,droute,,,,0,13282,5005.3,33f8b07
rec-route-2,rec,droute,,,,0,9800,4082.2,33f8b07
rec-a1-hooks-1,rec,synth,,,,,,,8250731
slc-grt-3,slc,groute,0.000,0.000,0.004,0,,4977.5,863e005
rec-grt-3,rec,groute,0.000,0.000,0.005,0,,4026.4,863e005
darter-cts-1,darter,cts,0.000,0.000,0.005,561,,923.9,4b10f71
darter-grt-1,darter,groute,0.000,0.000,0.005,0,,925.9,377f3a6
darter-route-1,darter,droute,0.000,0.000,-0.005,0,6091,951.6,7dbce4b
slc-route-3,slc,eco,0.000,0.000,0.001,0,0,4977.5,fc2c8b5
rec-route-3,rec,eco,0.000,0.000,-0.011,0,0,4026.4,fc2c8b5
darter-route-2,darter,droute,0.000,0.000,0.002,0,4,946.1,44b8095
slc-route-4,slc,eco,0.000,0.000,0.004,0,1,4991.2,f41d894
rec-route-4,rec,eco,0.000,0.000,0.001,0,0,4078.5,f41d894
darter-route-3,darter,droute,,,,0,1071,,9376c49
darter-route-4,darter,final,0.000,0.000,-0.011,0,0,957.1,f41d894
slc-route-5,slc,eco,0.000,0.000,0.003,0,0,5011.7,ce631a9
rec-route-5,rec,eco,0.000,0.000,0.007,0,0,4300.8,ce631a9
slc-route-6,slc,signoff,0.008,0.000,0.007,0,0,5023.9,b58d2e9
rec-route-6,rec,signoff,0.005,0.000,0.008,0,0,4305.3,b58d2e9
slc-route-7,slc,final,0.005,0.000,0.010,0,0,,2b966e2
darter-route-5,darter,final,0.000,0.000,-0.029,0,2,,b58d2e9
slc-route-8,slc,signoff,0.023,0.000,0.001,0,0,4990.0,3f57bb3
rec-route-7,rec,signoff,0.010,0.000,0.008,0,0,4234.7,3f57bb3
darter-route-6,darter,final,0.084,0.000,-0.002,0,0,,3f57bb3
darter-route-7,darter,signoff,0.120,0.000,0.002,0,0,965.6,3f57bb3
slc-route-9,slc,signoff,0.022,0.000,0.008,0,0,4967.6,c7bb1b0
darter-route-8,darter,signoff,0.103,0.000,0.003,0,0,962.4,c7bb1b0
a1-2,slc-a1,signoff,0.022,0.000,0.008,0,0,4967.6,c7bb1b0
a1-2,rec-a1,signoff,0.010,0.000,0.008,0,2,4234.7,c7bb1b0
slc-route-10,slc,signoff,0.018,0.000,0.007,0,0,4973.7,91d2d17
rec-route-8,rec,signoff,0.010,0.000,0.008,0,0,4234.7,91d2d17
darter-route-10,darter,route,0.083,0.000,0.004,0,0,1127.5,18d9d3a
a1-3,slc-a1,signoff,0.018,0.000,0.007,0,0,4973.7,91d2d17
a1-3,rec-a1,signoff,0.010,0.000,0.008,0,2,4234.7,91d2d17
darter-route-9,darter,signoff,0.087,0.000,0.003,0,0,960.8,91d2d17
darter-route-10,darter,signoff,0.089,0.000,0.004,0,0,1128.4,3a388ad
rec-route-9,rec,signoff,0.005,0.000,0.008,0,0,4256.5,b0a918a
darter-route-11,darter,signoff,0.095,0.000,0.004,0,0,1143.9,a461ab2
a1-4,slc-a1,signoff,0.018,0.000,0.007,0,0,4973.7,48619d1
a1-4,rec-a1,signoff,0.003,0.000,0.009,0,0,4256.5,48619d1
a1-4,darter-a1,signoff,0.095,0.000,0.004,0,0,1143.9,48619d1
darter-route-12,darter,signoff,0.074,0.000,0.002,0,0,1111.2,501b2a2
darter-route-12,darter-a1,signoff,0.074,0.000,0.002,0,0,1111.2,501b2a2
darter-route-13,darter,grt,0.074,0.000,0.005,0,,1126.3,95d4199
darter-route-14,darter,signoff,0.079,0.000,0.005,0,0,1126.8,3e2f259
darter-route-14,darter-a1,signoff,0.079,0.000,0.005,0,0,1126.8,3e2f259
signoff-run-2,slc,signoff,0.018,0.000,0.007,0,0,4973.7,68cef15
signoff-run-2,rec,signoff,0.005,0.000,0.008,0,0,4256.5,68cef15
signoff-run-2,darter,signoff,0.079,0.000,0.005,0,0,1126.8,68cef15
signoff-run-2,slc-a1,signoff,0.018,0.000,0.007,0,0,4973.7,68cef15
signoff-run-2,rec-a1,signoff,0.003,0.000,0.009,0,0,4256.5,68cef15
signoff-run-2,darter-a1,signoff,0.079,0.000,0.005,0,0,1126.8,68cef15
slc-route-10-rebuild,slc,signoff,0.018,0.000,0.007,0,0,4973.7,d07b385
slc-route-10-rebuild,slc-a1,signoff,0.018,0.000,0.007,0,0,4973.7,d07b385
rec-route-10,rec,grt,-0.012,-0.028,-0.143,0,,4382.5,65310df
rec-route-10,rec,eco stopped,0.000,0.000,-0.118,0,2,4382.5,f35f87b
rec-route-11,rec,grt,-0.060,-0.146,0.011,0,,4347.4,9872b3f
rec-route-11,rec,signoff,0.009,0.000,0.001,0,0,4347.4,3278ca0
darter-route-15,darter,cts,0.000,0.000,0.005,,,1162.3,3278ca0
darter-route-15,darter,grt stopped,,,,146,,1162.3,3278ca0
darter-route-16,darter,cts,0.000,0.000,0.003,,,1044.3,817aad3
darter-route-16,darter,grt,0.000,0.000,-0.001,0,,1067.6,8bcbc60
darter-route-16,darter,route stopped,,,,,2184,1067.6,8bcbc60
a1-5,rec-a1,signoff,-0.080,-0.262,-0.008,0,0,4347.4,4f190ca
darter-route-17,darter,route stopped,0.000,0.000,-0.003,0,993,1056.3,6e56b98
darter-route-18,darter,signoff,0.015,0.000,0.005,0,0,1076.2,e38bdc8
darter-route-19,darter,signoff,0.055,0.000,0.005,0,0,1083.9,58dc0c1
darter-route-19,darter-a1,signoff,0.055,0.000,0.005,0,0,1083.9,7353d00
a1-6,rec-a1,signoff,0.011,0.000,0.000,0,0,4347.4,59a458f
a1-6,darter-a1,signoff,0.055,0.000,0.005,0,0,1083.9,c88f98c
