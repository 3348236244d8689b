run,state,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-01,79573cd3926265a9,3_3_place_gp,-164.3,-15804.0,-10.2,0.0998,,
lane-01,79573cd3926265a9,3_6_place_repair_timing,-176.7,-63090.5,17.4,,0,22350.2
lane-02,b9c42ad42cac0ee2,3_3_place_gp,-394.4,-131866.7,-8.1,0.0990,,
lane-02,b9c42ad42cac0ee2,3_place,-389.1,-204073.6,-8.1,,0,20829.0
top-01,477ee5db1075207a,3_6_place_repair_timing,79.8,0.0,8.2,0.0994,,116840
try-medium,6439102fcb91e434,3_3_place_gp,-246.4,-90455.2,-7.3,0.0987,,
try-medium,6439102fcb91e434,3_place,-250.5,-167228.5,-7.4,,0,20502.5
try-high,cebbfc0658b3b65f,3_3_place_gp,-246.4,-90455.2,-7.3,0.0987,,
try-high,cebbfc0658b3b65f,3_place,-250.5,-167228.5,-7.4,,0,20502.5
top-02,17b008d8af946426,3_6_place_repair_timing,85.7,0.0,5.6,0.0994,,116843
try-leak0,b4ee7f34bdaa220e,3_3_place_gp,-192.1,-76055.9,-6.7,0.0998,,
try-leak0,b4ee7f34bdaa220e,3_place,-196.3,-146149.9,-7.1,,0,20395.2
try-leak004,f8a48ae9ee48c08a,3_3_place_gp,-246.4,-90455.2,-7.3,0.0987,,
try-leak004,f8a48ae9ee48c08a,3_place,-250.5,-167228.5,-7.4,,0,20502.5
top-03,db06bb057e6f3a86,3_6_place_repair_timing,61.6,0.0,5.4,0.0952,,116862
try-area10,efc01f11a240fe81,3_3_place_gp,-105.7,-17596.7,-8.0,0.0999,,
try-area10,efc01f11a240fe81,3_place,-186.0,-18175.0,-7.9,,0,18540.8
try-options,ea597cef98e4ae84,3_3_place_gp,-227.1,-93661.0,-8.6,0.0998,,
try-options,ea597cef98e4ae84,3_place,-121.3,-16311.9,-8.4,,0,19093.7
lane-03,0f69c1ea454dbccd,3_3_place_gp,-93.3,-7239.9,-8.6,0.0976,,
lane-03,0f69c1ea454dbccd,3_place,4.0,0.0,-8.9,,0,18530.9
try-release-wide,9bdf8f5b2b7889ce,3_3_place_gp,-85.3,-4766.2,-3.8,0.0975,,
try-release-wide,9bdf8f5b2b7889ce,3_place,-12.1,-13.3,-4.2,,0,18551.4
try-port-strips,18d59c335efb3703,3_3_place_gp,-432.1,-9140.6,-5.9,0.0972,,
try-port-strips,18d59c335efb3703,3_place,3.0,0.0,-6.0,,0,18513.1
lane-04,b8e41dd68be202ba,3_3_place_gp,-432.1,-9140.6,-5.9,0.0972,,
lane-04,b8e41dd68be202ba,3_place,3.0,0.0,-6.0,,0,18513.1
try-snap-ports,0a6a229bc666f12d,3_3_place_gp,-61.8,-6578.0,-6.8,0.0949,,
try-snap-ports,0a6a229bc666f12d,3_place,1.8,0.0,-6.8,,0,18383.0
lane-05,0a6a229bc666f12d,3_3_place_gp,-61.8,-6578.0,-6.8,0.0949,,
lane-05,0a6a229bc666f12d,3_place,1.8,0.0,-6.8,,0,18383.0
lane-06,efa62ffffdd0b3c9,3_3_place_gp,-67.4,-7024.4,-6.8,0.0969,,
lane-06,efa62ffffdd0b3c9,3_place,-0.2,-0.3,-6.8,,0,14169.5
try-centre-fence,e4305029608bbba8,3_3_place_gp,-95.4,-2369.0,-6.8,0.0965,,
try-centre-fence,e4305029608bbba8,3_place,8.3,0.0,-6.8,,0,14168.5
lane-07,24086a9d96025fd2,3_3_place_gp,-95.4,-2369.0,-6.8,0.0965,,
lane-07,24086a9d96025fd2,3_place,8.3,0.0,-6.8,,0,14168.5
lane-08,203606e5e93b4af2,3_3_place_gp,-61.3,-6114.7,-6.8,0.0934,,
lane-08,203606e5e93b4af2,3_place,5.7,0.0,-6.9,,0,14162.4
lane-09,9e678b8fd45aa9d2,3_3_place_gp,-56.7,-7726.1,-6.9,0.0961,,
lane-09,9e678b8fd45aa9d2,3_place,1.8,0.0,-6.8,,0,14039.8
top-04,353bae6b58ca7008,3_6_place_repair_timing,101.1,0.0,3.2,0.0972,,121393
lane-10,70a56ef40e4b77a8,3_3_place_gp,-56.7,-7726.1,-6.9,0.0961,,
lane-10,70a56ef40e4b77a8,3_place,1.8,0.0,-6.8,,0,14039.8
lane-10,8a9c404830840cae,3_3_place_gp,-56.7,-7570.4,-6.9,0.0961,,
lane-10,8a9c404830840cae,3_place,11.8,0.0,-7.0,,0,14034.3
lane-11,5bff7e1a5c8a8b0a,3_3_place_gp,-179.2,-18770.0,-6.9,0.0963,,
lane-11,5bff7e1a5c8a8b0a,3_place,-0.6,-1.1,-6.8,,0,14736.1
lane-12,9e341b1a2cfc07cb,3_3_place_gp,-179.2,-18770.0,-6.9,0.0963,,
lane-12,9e341b1a2cfc07cb,3_place,-2.4,-2.4,-6.8,,0,14777.0
lane-13,5bff7e1a5c8a8b0a,3_3_place_gp,-179.2,-18770.0,-6.9,0.0963,,
lane-13,5bff7e1a5c8a8b0a,3_place,-0.6,-1.1,-6.8,,0,14736.1
lane-10,8a9c404830840cae,6_final,-2.5,-12.9,5.7,,1,14570.9
lane-11,5bff7e1a5c8a8b0a,6_final,-14.6,,8.5,,1,
lane-12,9e341b1a2cfc07cb,6_final,-36.5,,1.1,,1,
lane-13,5bff7e1a5c8a8b0a,6_final,4.2,0.0,4.6,,1,15265.7
top-09,7d1c273735a106f2,6_final,-3.6,,6.2,,0,3913.7
lane-14a,c58682413c40959c,3_3_place_gp,-99.3,-4889.5,-6.9,0.0970,,
lane-14a,c58682413c40959c,3_place,2.4,0.0,-6.8,,0,14736.9
lane-14,ebcf1d92fff1e2f3,3_3_place_gp,-57.5,-4991.9,-6.9,0.0965,,
lane-14,ebcf1d92fff1e2f3,3_place,3.9,0.0,-6.8,,0,14769.6
top-11,,6_final,3.4,,5.0,,0,3979.9
top-28,1eab1b80fdeec4ff,6_final,9.4,,6.5,,0,3913.7
top-34,2e60b40e0b60fe15,6_final,11.3,,10.5,,0,3936.2
eco-lane-04,,6_final,-0.9,,2.7,,0,15108.3
eco-top-06,,6_final,11.5,,6.4,,0,3965.7
eco-lane-10,,6_final,4.2,,1.2,,0,15166.3
eco-lane-11,,6_final,0.2,,6.4,,0,15155.6
eco-lane-12,,6_final,-0.4,,3.3,,0,
eco-lane-14,,6_final,1.4,,5.1,,0,15158.9
eco-top-10,,6_final,4.6,,11.6,,0,3944.4
eco-top-11,,6_final,0.2,,12.7,,2,4030.9
eco-top-12,,6_final,-7.0,,10.1,,0,4109.1
eco-top-13,,6_final,19.7,,11.5,,0,3963.2
eco-lane-15,,6_final,-7.6,,6.8,,0,
eco-lane-16,,6_final,3.9,,5.1,,0,
eco-top-14,,6_final,,,,,0,
eco-lane-17,,6_final,3.9,,5.0,,0,
eco-top-15,,6_final,,,,,0,
eco-top-16,,5_1_grt,,,,,,
eco-lane-18,,6_final,1.5,,6.6,,0,
eco-top-17,,6_final,,,,,0,
eco-lane-19,,6_final,1.5,,6.6,,0,
eco-top-18,,6_final,,,,,0,
eco-lane-20,,6_final,-5.9,,6.2,,0,
eco-top-19,,4_cts,,,,,,
eco-lane-21,,6_final,3.9,,5.1,,0,
eco-top-20,,6_final,,,,,0,
eco-top-21,,6_final,,,,,0,
eco-top-22,,6_final,11.5,,8.5,,0,4169.7
eco-top-23,,6_final,12.2,,10.3,,0,
eco-top-24,,6_final,,,,,0,4163.8
eco-top-25,,6_final,17.8,,15.3,,0,4144.8
eco-top-26,,6_final,,,,,0,
eco-top-27,,6_final,16.3,,13.6,,0,
eco-top-28,,6_final,-30.0,,-21.4,,0,
eco-top-29,,6_final,-18.1,,11.9,,0,
eco-top-30,,6_final,1.3,,13.2,,0,
eco-top-31,,6_final,-30.0,,-21.4,,0,
eco-top-32,,6_final,6.8,,1.1,,0,
eco-top-33,,6_final,0.5,,7.8,,0,
eco-top-34,,6_final,13.6,,12.8,,0,
eco-lane-22,,4_cts,-49.8,,0.8,,,
eco-lane-23,,4_cts,-42.0,,2.9,,,
eco-lane-24,,4_cts,-42.5,,2.3,,,
eco-top-35,,6_final,20.5,,0.0,,0,
eco-top-36,,6_final,13.5,,12.0,,0,
eco-top-37,,6_final,6.8,,4.6,,0,
eco-top-38,,6_final,12.9,,6.0,,0,
eco-top-39,,6_final,13.3,,8.2,,0,
eco-top-40,,6_final,30.9,,-0.5,,0,
eco-top-41,,6_final,14.2,,10.7,,0,
lane-15,816bec02cf9d8c25,3_3_place_gp,-50.0,-4759.8,-6.9,0.0939,,
lane-15,816bec02cf9d8c25,3_place,-0.2,-0.2,-6.4,,0,14761.4
lane-16,68271ed9b56959ad,3_3_place_gp,-108.7,-2895.2,-6.9,0.0938,,
lane-16,68271ed9b56959ad,3_place,-12.4,-14.2,-6.8,,0,14751.0
top-35,,5_route,,,,,1932,
top-36,,6_final,10.9,,6.1,,0,
top-37,d58eb2678ca04378,6_final,6.9,,10.2,,0,
lane-16,68271ed9b56959ad,6_final,3.8,,4.2,,0,
top-38,,6_final,-5.8,,-37.0,,0,
top-39,d01ba2cbf61c8f04,6_final,8.4,,10.4,,0,
lane-16-loop,6b9e0d9045af929f,6_final,3.8,,4.2,,0,
top-39-loop,c69cd47cdcfabbd3,6_final,8.4,,10.4,,0,
