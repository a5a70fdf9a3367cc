stage,level,WNS,TNS,hold,overflow,DRC count,area,commit
synth,noe_lane,-603.3,-105906.4,,,,3456,none
synth,noe_corner_turn,,,,,,1142,none
synth,noe_lane,-469.5,-75829.5,,,,3356,none
synth,noe_lane,-364.7,-32757.3,,,,3298,none
synth,noe_lane,-371.6,-26362.6,,,,3350,none
synth,noe_lane,-184.8,-5686.7,,,,4298,none
place,noe_lane,-137.0,-26249.3,-4.6,,,4088,none
synth,noe_corner_turn,,,,,,1207,none
place,noe_lane,-19.5,-119.7,-2.9,,,5256,none
place,noe_corner_turn,-88.8,-73472.7,-10.8,,,1733,none
place,noe_lane,-19.6,-118.2,-2.3,,,5256,none
place,noe_corner_turn,-73.3,-87578.5,-8.1,,,1752,none
place,noe_lane,-87.8,-4416.5,-2.3,,,5276,fa159eb-dirty
place,noe_corner_turn,-106.2,-65832.2,-8.4,,,1779,fa159eb-dirty
place,noe_top,3.7,0.0,-0.6,,,2558,fa159eb-dirty
place,noe_lane,-26.3,-140.0,-2.3,,,5277,321a1fb
place,noe_lane,-5.0,-137.3,-3.6,,,5284,361ef67
place,noe_corner_turn,-1.7,-5.3,-7.6,,,1661,5a1f350
cts,noe_lane,-19.4,-147.0,11.9,,,5652,361ef67
cts,noe_corner_turn,-2.3,-2.5,10.6,,,,110a93d
route,noe_lane,-13.4,-83.6,7.9,0,0,5691,361ef67
route,noe_corner_turn,-126.8,-1715.6,-14.0,0,0,2210,110a93d
signoff,noe_lane,-16.4,,,,0,5691,355ad1b
signoff,noe_corner_turn,-127.5,,-14.7,,0,2210,110a93d
cts,noe_top,-210.0,-7699.9,-181.7,,,3637,29c14fb
grt,noe_top,,,,stopped (GRT-0232),,,29c14fb
place,noe_top,11.5,0.0,-16.1,,,2561,29c14fb
cts,noe_top,-221.3,,12.0,,,,86cdba8
grt,noe_top,-315.7,-18081.1,,59 gcells (940 after the full reroute),,,cc44cc4
signoff,noe_lane,-16.4,,9.1,,0,5691,cc44cc4
signoff,noe_corner_turn,-127.5,,-14.7,,0,2210,cc44cc4
route,noe_top,,,,,321,,b7eeec7
final,noe_top,-280.7,-15896.0,,,321,2910,b7eeec7
signoff,noe_top,-283.8,,-14.4,,321,2910,b7eeec7
route,noe_lane,-54.7,-3070.8,,0,0,,1e4e480
final,noe_lane,-29.7,-228.5,,,0,5707,1098e7a
signoff,noe_lane,-35.4,,4.6,,0,5707,33ee8db
final,noe_corner_turn,-119.6,-754.6,-14.0,,0,2210,1098e7a
signoff,noe_corner_turn,-120.3,,-14.7,,0,2210,33ee8db
route,noe_top,-296.3,-16561.4,,0,,,abc5810
route,noe_top,-152.2,-13065.8,,0,0,,7bd7ad9
final,noe_top,-126.7,-3528.5,,,0,,7bd7ad9
signoff,noe_top,-128.4,,-27.6,,0,3367,2e074e6
final,noe_lane,-29.5,-232.4,,,0,,110b63c
final,noe_corner_turn,-69.2,-466.8,,,0,,110b63c
final,noe_top,-125.6,-2523.6,,,0,,110b63c
signoff,noe_lane,-35.5,,0.9,,0,5721,110b63c
signoff,noe_corner_turn,-72.0,,-6.9,,0,2232,110b63c
signoff,noe_top,-126.3,,-0.3,,0,3443,110b63c
route,noe_top,,,,0,3,,4708b78
final,noe_top,1.5,0.0,,,0,,4708b78
signoff,noe_top,-0.2,,-2.2,,0,3294,4708b78
final,noe_top,0.3,0.0,,,0,,6dc2914
signoff,noe_lane,-35.5,,0.9,,0,5721,4708b78
signoff,noe_corner_turn,-72.0,,-6.9,,0,2232,4708b78
signoff,noe_top,-2.9,,19.7,,0,3309,6dc2914
signoff,noe_lane,-21.8,,1.7,,0,5828,c11aaa8
signoff,noe_corner_turn,-6.4,,1.3,,0,1959,c11aaa8
signoff,noe_top,-7.4,,13.5,,0,3373,c11aaa8
signoff,noe_lane,-3.8,,3.2,,0,5770,7eb8d85
signoff,noe_corner_turn,7.8,,10.8,,0,1782,7eb8d85
signoff,noe_lane_half_even,-3.5,,3.2,,0,,7eb8d85
signoff,noe_top,-16.1,,17.4,,0,,7eb8d85
signoff,noe_lane,5.1,,11.7,,0,5774,8abaf5b
signoff,noe_corner_turn,-2.7,,6.2,,0,1733,8abaf5b
signoff,noe_lane_half_even,-9.1,,11.8,,0,5792,8abaf5b
route,noe_top,,,,0,2092,,8abaf5b
signoff,noe_corner_turn,9.3,,6.2,,0,1734,968f3f5
route,noe_top,-195.3,-383.1,-27.2,0,2271,,8357270
signoff,noe_lane_half_even,4.3,,11.8,,0,5792,76fbee0
route,noe_top,9.2,,7.6,0,0,,aab5911
signoff,noe_top,7.2,,9.2,,0,3342,aab5911
route,noe_top,12.3,,14.9,0,0,,14c7580
signoff,noe_top,12.6,,15.8,,0,3375,14c7580
signoff,noe_top_half_even,12.6,,15.8,,0,3375,14c7580
cts,noe_top,-0.6,-0.6,-23.7,,,,d01ae97
cts,noe_top,-0.6,-0.6,-23.7,,,,623a48e
route,noe_top,-0.7,-1.1,,0,0,,7ae4cd4
route,noe_top,5.0,,21.1,0,0,,6f005b5
signoff,noe_top,3.4,,21.8,,0,3365,2720726
signoff,noe_top_half_even,3.4,,21.8,,0,3365,2720726
cts,noe_top,0.8,,-16.4,,,,28c92d0
cts,noe_top,1.3,,24.7,,,,f5433d0
route,noe_top,5.7,,16.2,0,0,,f5433d0
signoff,noe_top,8.9,,20.0,,0,3330,f5433d0
signoff,noe_top_half_even,8.9,,20.0,,0,3330,f5433d0
cts,noe_corner_turn,-19.0,-36.8,5.6,,,,13ed440
route,noe_corner_turn,5.9,,6.0,0,0,,13ed440
signoff,noe_corner_turn,6.4,,2.0,,0,1780,13ed440
signoff,noe_lane,5.1,,11.7,,0,5774,911b055
signoff,noe_corner_turn,9.3,,6.2,,0,1733,911b055
signoff,noe_lane_half_even,4.3,,11.8,,0,5792,911b055
signoff,noe_top,8.9,,20.0,,0,3330,911b055
signoff,noe_top_half_even,8.9,,20.0,,0,3330,911b055
signoff,noe_lane,5.1,,11.7,,0,5774,f900d5c
signoff,noe_corner_turn,9.3,,6.2,,0,1733,f900d5c
signoff,noe_lane,5.1,,11.7,,0,5774,5d96497
signoff,noe_corner_turn,9.3,,6.2,,0,1733,5d96497
signoff,noe_lane_half_even,4.3,,11.8,,0,5792,5d96497
signoff,noe_lane,5.1,,11.7,,0,5774,1e3a7be
signoff,noe_corner_turn,9.3,,6.2,,0,1733,1e3a7be
signoff,noe_lane_half_even,4.3,,11.8,,0,5792,1e3a7be
