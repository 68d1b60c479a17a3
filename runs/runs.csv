run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
upright_top_place,pre-fa755a2,top,place,-14.8,-14.8,-12.4,n/a,n/a,5750.4,38959
upright_top_place,pre-fa755a2,top,global_route,-65.3,-2214.6,10.0,0,n/a,n/a,40162
tile_place_1,pre-dc5b48f,tile,global_place,-763.5,-235964.0,3.7,n/a,n/a,5206.2,39128
tile_place_2,pre-dc5b48f,tile,global_place,-800.1,-184203.6,3.8,n/a,n/a,5116.3,38170
tile_place_4,pre-dc5b48f,tile,global_place,-796.9,-188937.4,3.7,n/a,n/a,5164.5,38605
tile_place_5,pre-dc5b48f,tile,place,-782.3,-191457.9,4.3,n/a,n/a,5222.9,39093
tile_place_6,pre-dc5b48f,tile,place,-496.5,-136939.8,4.2,n/a,n/a,5188.2,38710
tile_place_7,pre-dc5b48f,tile,place,-382.3,-79117.5,4.3,n/a,n/a,5294.8,39519
tile_place_8,pre-dc5b48f,tile,place,-393.2,-61445.6,4.7,n/a,n/a,4915.4,37096
tile_place_9,pre-dc5b48f,tile,place,-339.5,-12129.1,4.7,n/a,n/a,4997.8,35983
tile_place_10,pre-dc5b48f,tile,place,-148.1,-3512.6,4.3,n/a,n/a,4755.6,33763
upright_top_place_repair,pre-fa755a2,top,global_route,0.2,0.0,10.0,0,n/a,n/a,40890
tile_cts_1,pre-dc5b48f,tile,cts,-231.8,-20875.0,-8.2,n/a,n/a,5135.9,37520
tile_place_11,pre-dc5b48f,tile,place,-150.3,-4146.8,4.3,n/a,n/a,4736.2,33513
tile_cts_2,pre-dc5b48f,tile,cts,-255.7,-16006.4,9.8,n/a,n/a,5135.4,37518
upright_top_place_c,pre-fa755a2,top,place,1.4,0.0,-12.3,n/a,n/a,5446.8,37472
upright_top_place_c,pre-fa755a2,top,global_route,-161.3,-3990.1,10.0,0,n/a,n/a,38699
upright_top_place_c_repair,pre-fa755a2,top,global_route,0.0,0.0,10.0,0,n/a,n/a,39163
tile_place_12,pre-da48387,tile,place,0.3,0.0,4.3,n/a,n/a,4738.3,33317
tile_place_13,pre-da48387,tile,place,-0.2,-0.2,4.5,n/a,n/a,4734.9,33305
tile_cts_3,pre-da48387,tile,cts,0.8,0.0,9.7,n/a,n/a,5106.0,37008
tile_place_14,pre-da48387,tile,place,-0.2,-0.2,4.5,n/a,n/a,4760.9,33367
tile_cts_4,pre-da48387,tile,cts,-1.5,-1.9,9.5,n/a,n/a,5134.3,37102
tile_grt_1,pre-da48387,tile,global_route,-49.0,-1032.2,-15.2,0,n/a,5134.3,37102
tile_grt_2,pre-da48387,tile,global_route,-41.1,-1142.4,-21.1,92,n/a,5134.3,37102
tile_grt_3,pre-da48387,tile,global_route,-60.4,-947.6,-17.1,0,n/a,5134.3,37102
tile_route_1,pre-da48387,tile,global_route,-43.6,-885.2,-20.3,0,n/a,5134.3,37102
top_make_place_1,1f0af25+,top,place,6.4,0.0,-76.3,n/a,n/a,5546.8,38442
top_make_place_1,1f0af25+,top,global_route,-75.6,-718.3,-75.9,0,n/a,5546.8,38442
top_make_place_2,34c6dba+,top,place,-9.9,-9.9,-79.9,n/a,n/a,5569.8,38397
top_make_place_2,34c6dba+,top,global_route,-126.6,-2063.3,-79.8,0,n/a,5569.8,38397
top_make_place_2_repair,34c6dba+,top,global_route,-8.6,-8.6,-79.8,0,n/a,5800.9,39140
tile_route_2,pre-da48387,tile,global_route,-28.7,-858.8,-22.0,0,n/a,5134.3,37102
tile_route_2_repair,pre-da48387,tile,global_route,n/a,n/a,n/a,158,n/a,n/a,n/a
top_cts_1,614e6a6+,top,place,-9.8,-9.8,-79.7,n/a,n/a,5532.8,38304
top_cts_1,614e6a6+,top,cts,-126.2,-1108.4,9.9,n/a,n/a,6058.0,43856
tile_route_3,pre-da48387,tile,global_route,-28.7,-858.8,-22.0,0,n/a,5134.3,37102
tile_route_4,pre-da48387,tile,global_route,-28.7,-858.8,-22.0,0,n/a,5134.3,37102
top_cts_2,614e6a6+,top,cts,-54.7,-137.8,10.0,n/a,n/a,5882.4,42373
top_make_place_3,614e6a6+,top,global_route,-8.6,-8.6,n/a,0,n/a,n/a,n/a
top_make_place_3,614e6a6+,top,place,36.6,0.0,9.8,n/a,n/a,5925.0,40842
ci_e03686b,e03686b,tile,place,-0.2,-0.2,4.5,n/a,n/a,4760.9,33367
tile_route_5,183a0a9,tile,detailed_route,n/a,n/a,n/a,0,3119,5134.3,37102
top_place_e03686b,e03686b,top,place,0.1,0.0,-80.4,n/a,n/a,5805.7,38518
top_place_e03686b,e03686b,top,global_route,-209.8,-4050.9,-79.9,0,n/a,n/a,n/a
top_place_e03686b_repair,e03686b,top,global_route,2.2,0.0,9.6,0,n/a,5932.7,40994
top_route_1,903836e+,top,cts,-68.0,-1750.8,-4.0,n/a,n/a,6570.9,48971
top_route_2,903836e+,top,cts,4.1,0.0,9.8,n/a,n/a,6319.2,45504
top_route_2,903836e+,top,global_route,-269.7,-23452.8,-22.7,0,n/a,6319.2,45504
top_route_2_repair,903836e+,top,global_route,-49.5,-356.0,-10.6,0,n/a,6522.5,46279
top_route_2,903836e+,top,detailed_route,n/a,n/a,n/a,0,n/a,6522.5,46279
tile_full_1,2f09d08,tile,place,3.6,0.0,4.5,n/a,n/a,4782.9,33703
tile_full_1,2f09d08,tile,cts,-15.3,-54.1,9.8,n/a,n/a,5188.9,37871
tile_full_1,2f09d08,tile,global_route,-54.7,-1040.5,-23.4,0,n/a,5188.9,37871
tile_full_1_repair,2f09d08,tile,global_route,-46.9,-1045.1,2.0,0,n/a,5257.6,38729
tile_full_1,2f09d08,tile,detailed_route,-70.1,-1516.8,-16.0,0,0,5257.6,38729
tile_full_1_signoff,2f09d08,tile,signoff,-87.0,-4216.0,-5.2,0,0,5226.6,38729
tile_full_3,908aa84,tile,place,-1.6,-1.6,14.9,n/a,n/a,4784.1,33714
tile_full_3,908aa84,tile,cts,0.1,0.0,9.9,n/a,n/a,5104.3,36701
tile_full_3,908aa84,tile,global_route,-49.7,-227.7,-9.2,0,n/a,5104.3,36701
tile_full_3_repair,908aa84,tile,global_route,0.0,0.0,4.7,0,n/a,5127.5,36968
tile_full_3,908aa84,tile,detailed_route,-20.6,-140.5,5.9,0,0,5127.5,36968
tile_full_3_signoff,908aa84,tile,signoff,-20.6,-107.5,5.9,0,0,5096.5,36968
top_full_1,908aa84,top,place,31.9,0.0,9.9,n/a,n/a,5742.0,39466
top_full_1,908aa84,top,cts,6.2,0.0,9.9,n/a,n/a,6090.4,43454
top_full_1,908aa84,top,global_route,-209.0,-18148.3,-66.2,0,n/a,6090.4,43454
top_full_1_repair,908aa84,top,global_route,-34.9,-234.0,-4.5,0,n/a,6462.2,45010
top_full_1,908aa84,top,detailed_route,-36.2,-182.3,-62.5,0,454,6462.2,45010
top_full_1_finish,908aa84,top,finish,-139.2,-503.4,-64.7,0,454,6462.2,45010
tile_full_4_eco,e8803cf,tile,eco,4.5,0.0,9.4,0,0,5131.5,37023
top_full_2,dd6bf26,top,place,64.8,0.0,10.0,n/a,n/a,5633.0,38835
top_full_2,dd6bf26,top,cts,3.2,0.0,9.5,n/a,n/a,5868.6,41231
top_full_2,dd6bf26,top,global_route,-174.1,-9808.7,-56.4,0,n/a,5868.6,41231
top_full_2_repair,dd6bf26,top,global_route,-21.4,-32.2,0.7,0,n/a,6162.9,42597
top_full_2,dd6bf26,top,detailed_route,-14.5,-27.2,0.7,0,0,6162.9,42597
top_full_2_finish,dd6bf26,top,finish,-57.7,-662.9,-63.7,0,0,6162.9,42597
tile_clean,c62a5a1,tile,signoff,3.0,0.0,9.4,0,0,5100.5,37023
top_full_3,1a5660c,top,cts,16.2,0.0,9.9,n/a,n/a,5850.2,40977
top_full_3,1a5660c,top,global_route,-184.6,-10308.4,-26.8,0,n/a,5850.2,40977
top_full_3_repair,1a5660c,top,global_route,-21.6,-40.2,-5.5,0,n/a,7374.9,45943
top_full_3_extracted,1a5660c,top,detailed_route,-69.2,-1676.0,-58.9,0,0,7374.9,45943
top_full_3_eco,f1c6001,top,eco,-38.1,-238.2,-9.9,0,9,7410.2,46426
tile_clean_2,ffbaae0,tile,signoff,3.0,0.0,9.4,0,0,5100.5,37023
top_full_4,ffbaae0,top,cts,3.0,0.0,10.0,n/a,n/a,6472.7,45339
top_full_4_repair,ffbaae0,top,global_route,-15.5,-37.9,10.0,0,n/a,7181.4,47843
tile_full_5,8982734,tile,signoff,3.0,0.0,9.4,0,0,5100.5,37023
top_full_5,8982734,top,cts,3.0,0.0,10.0,n/a,n/a,6472.7,45339
top_full_5_repair,8982734,top,global_route,-15.5,-37.9,10.0,0,n/a,7181.4,47843
top_full_5,8982734,top,detailed_route,-19.1,-41.5,10.0,0,0,7181.4,47843
top_full_5_eco,8982734,top,eco,13.5,0.0,-30.9,0,0,n/a,48610
top_full_5_signoff,8982734,top,signoff,13.5,0.0,-30.9,n/a,0,6830.1,48610
top_full_6,7a95a52,top,cts,1.5,0.0,10.0,n/a,n/a,6414.7,44521
top_full_6_repair,7a95a52,top,global_route,-16.5,-17.1,-4.6,0,n/a,7148.5,47183
top_full_6,7a95a52,top,detailed_route,-16.5,-23.1,-4.6,0,0,7148.5,47183
top_full_6_eco,8ed923b,top,eco,-18.3,-25.6,-0.5,0,1,n/a,47878
top_full_6_eco_2,586f9a6,top,eco,-8.3,-17.1,-0.1,0,5,n/a,47957
top_full_7,479c6d1,top,cts,1.5,0.0,10.0,n/a,n/a,6414.4,44517
top_full_7_repair,479c6d1,top,global_route,-22.3,-65.2,-4.6,0,n/a,7148.0,47171
top_full_7,50e9d5a,top,detailed_route,-22.3,-73.6,-4.6,0,0,7148.0,47171
top_full_7_eco_start,50e9d5a,top,eco,-106.4,-304.1,-36.5,0,0,n/a,47171
top_full_7_eco_1,50e9d5a,top,eco,-35.1,-59.0,3.5,0,6,n/a,47870
top_full_7_final,50e9d5a,top,finish,-35.1,-59.0,3.5,0,n/a,n/a,47870
top_full_7_eco_2,d979be2,top,eco,13.5,0.0,3.0,0,0,n/a,48047
top_full_7_final_2,d979be2,top,finish,13.5,0.0,3.0,0,n/a,n/a,48047
tile_full_6,e157d3a,tile,detailed_route,-29.4,-62.9,-1.7,0,0,n/a,36847
tile_full_6_eco,e157d3a,tile,eco,11.2,0.0,9.4,0,2,n/a,36965
tile_full_6_signoff,e157d3a,tile,signoff,12.7,0.0,9.4,n/a,0,5097.9,36965
top_full_8,e157d3a,top,cts,7.8,0.0,-8.1,n/a,n/a,n/a,44218
tile_full_7,82af40f,tile,cts,0.5,0.0,9.9,n/a,n/a,n/a,36451
tile_full_7_repair,82af40f,tile,global_route,-0.5,-0.9,-8.4,0,n/a,n/a,36821
tile_full_7,ab550e3,tile,detailed_route,-8.5,-20.6,-11.0,0,0,n/a,36821
tile_full_7_eco,1cd8150,tile,eco,19.9,0.0,9.3,0,0,n/a,36923
tile_full_7_signoff,1cd8150,tile,signoff,16.6,0.0,9.3,n/a,0,5099.3,36923
top_full_9,1cd8150,top,place,62.9,0.0,9.8,n/a,n/a,n/a,42687
top_full_9,1cd8150,top,cts,4.5,0.0,4.0,n/a,n/a,n/a,44409
top_full_9_repair,1cd8150,top,global_route,-27.4,-50.2,8.1,0,n/a,7074.0,46925
top_full_9,1cd8150,top,detailed_route,-27.4,-50.2,8.1,0,0,7074.0,46925
top_full_9_eco_start,97f6f94,top,eco,-49.9,-281.0,-39.0,0,0,n/a,46925
top_full_9_eco_1,97f6f94,top,eco,2.0,0.0,2.8,0,8,n/a,47541
tile_full_8,c0c4f35,tile,cts,0.5,0.0,9.9,n/a,n/a,n/a,36451
tile_full_8_repair,c0c4f35,tile,global_route,-0.5,-0.9,-8.4,0,n/a,n/a,36821
tile_full_8,c0c4f35,tile,detailed_route,-8.5,-20.6,-11.0,0,0,n/a,36821
tile_full_8_eco,c0c4f35,tile,eco,19.9,0.0,9.3,0,0,n/a,36923
tile_full_8_signoff,c0c4f35,tile,signoff,16.6,0.0,9.3,n/a,0,5099.3,36923
top_full_10,c0c4f35,top,place,62.9,0.0,9.8,n/a,n/a,n/a,42687
top_full_10,c0c4f35,top,cts,4.5,0.0,4.0,n/a,n/a,n/a,44409
top_full_10_repair,c0c4f35,top,global_route,-27.4,-50.2,8.1,0,n/a,7074.0,46925
top_full_10,c0c4f35,top,detailed_route,-27.4,-50.2,8.1,0,0,7074.0,46925
top_full_10_eco_start,c0c4f35,top,eco,-49.9,-281.0,-39.0,0,0,n/a,46925
