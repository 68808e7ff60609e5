run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
01,2026-12-23,place,-0.09,-0.33,,43,,935237,ea94a6e
02,2026-12-23,place (trial),-1.04,-135.5,,20197,,935237,ea94a6e
10,2026-12-23,cts,0.187,0,0.150,,,975255,06cf715
11,2026-12-23,grt,0.239,0,0.150,41,,,d1f26b8
12,2026-12-23,route,0.246,0,0.088,41,0,,d1f26b8
13,2026-12-23,route,0.248,0,0.082,38,0,1000806,06cf715
14,2026-12-24,signoff,0.213,0,0.047,,0,1004700,157ce67
15,2026-12-24,signoff,0.284,0,0.095,71,0,1015700,412156e
03,2026-12-24,grt (trial),-2.27,-506,,16914,,,601b843+runs/03-end-columns.patch
04,2026-12-24,grt (trial),-2.92,-41.8,,29348,,,601b843+runs/04-unturned-middles.patch
05,2026-12-24,route,0.469,0,0.132,786,0,,38c78e2
16,2026-12-24,signoff,0.415,0,0.113,885,0,1058400,ecf5cf8
17,2026-12-24,eco signoff,0.082,0,0.128,,0,1058980,b7e8ed8
18,2026-12-24,release signoff,0.415,0,0.113,,0,1058378,49ca0c8
19,2026-12-24,grt (trial 6.224 mm2 grid only),0.498,0,0.150,259,,1060210,9e79431
19,2026-12-24,grt (trial 5.598 mm2 scaled gaps),,,,8202,,,9e79431+outline
19,2026-12-24,finish (trial 5.751 mm2),-0.009,,0.100,2696,0,1115190,9e79431+outline
19,2026-12-24,finish (trial 5.850 mm2 margin 0.40),0.452,0,0.104,843,0,1082460,9e79431+outline
19,2026-12-24,finish (trial 5.881 mm2),0.214,0,0.132,1803,0,1085380,9e79431+outline
19,2026-12-24,finish (5.899 mm2 adopted),0.395,0,0.137,2406,0,1100670,c15f867+outline
20,2026-12-24,signoff (clean clone),0.461,0,0.116,,0,1067231,ce0ae10
20,2026-12-24,eco signoff (clean clone),0.332,0,0.126,,0,1068207,c24df0b
20,2026-12-24,release signoff,0.461,0,0.116,,0,1067231,c24df0b
21,2026-12-24,grt (5.899 mm2 keep-outs by plan),0.52,0,,1559,,,a914e27+trial
21,2026-12-24,finish (5.899 mm2 u_regs guided),0.43,0,,969,0,,a914e27+trial
21,2026-12-24,finish (5.899 mm2 lanes 2 and 3 guided),0.14,0,,1168,0,,a914e27+trial
21,2026-12-24,grt (trial 5.792 mm2),0.04,0,,1815,,,a914e27+trial
21,2026-12-24,finish (5.850 mm2 adopted),0.37,0,0.113,1098,0,1052860,34bc36f
21,2026-12-24,signoff slack and electrical (5.850 mm2),0.406,0,0.114,,0,1052860,34bc36f
21,2026-12-24,eco signoff slack and electrical,0.257,0,0.135,,0,1053920,34bc36f
22,2026-12-25,signoff (clean clone),0.406,0,0.114,,0,1052860,fbbab5a
22,2026-12-25,eco signoff (clean clone),0.257,0,0.135,,0,1053920,fbbab5a
23,2026-12-25,cts trials on release 1.2's placement (clkinv and clkbuf 4 to 16),,,,,,,d3ab342+trial
24,2026-12-25,grt (5.850 mm2 port and word gates),0.53,0,,1193,,,e9f46a4
24,2026-12-25,signoff slack and electrical (5.850 mm2),0.526,0,0.091,,0,,e9f46a4
24,2026-12-25,eco signoff slack and electrical (5.850 mm2),0.392,0,0.135,,0,,e9f46a4
24,2026-12-25,grt (trial 5.598 mm2),-1.76,,,5589,,,e9f46a4+trial
24,2026-12-25,grt (5.792 mm2),0.51,0,,990,,,9fb02df
24,2026-12-25,signoff slack and electrical (5.792 mm2 adopted),0.509,0,0.084,,0,,9fb02df
24,2026-12-25,eco signoff slack and electrical (5.792 mm2),0.353,0,0.142,,0,,9fb02df
25,2026-12-25,signoff (clean clone of 0e27733; crossings failed),0.509,0,0.084,,0,1030060,0e27733
25,2026-12-25,signoff slack and electrical (stitch fixed),0.436,0,0.121,,0,1029407,b136a4e
25,2026-12-25,eco signoff slack and electrical (stitch fixed),0.353,0,0.139,,0,1030830,b136a4e
25,2026-12-25,signoff (clean clone of b136a4e; rtl check failed),0.436,0,0.121,,0,1029407,b136a4e
25,2026-12-25,signoff (clean clone),0.487,0,0.116,,0,1003671,91a5dde
25,2026-12-25,eco signoff (clean clone),0.356,0,0.136,,0,1004945,91a5dde
26,2026-12-25,signoff slack (spare flops as clock sinks; not adopted),0.461,0,0.121,,0,,
26,2026-12-25,signoff slack (spare flops tied off; adopted),0.502,0,0.107,,0,1027200,63deeed
26,2026-12-25,eco signoff slack (spare flops tied off),0.363,0,0.138,,0,1028490,63deeed
26,2026-12-25,signoff slack (3 nand2 and 3 nor2 per cluster; not adopted),0.441,0,0.098,,0,,
27,2026-12-25,metal revision route and repair (new nets on met1 to met4),-7.986,,0.144,,0,,b40748f
28,2026-12-25,signoff (clean clone),0.502,0,0.107,,0,1027198,0ff0c02
28,2026-12-25,eco signoff (clean clone),0.363,0,0.138,,0,1028488,0ff0c02
28,2026-12-25,metal revision signoff (clean clone),-2.345,-2.345,0.137,,0,1028488,0ff0c02
29,2026-12-25,metal edit 2 route and repair (compare registered with run and out_slot),-0.474,,0.149,,0,,
29,2026-12-25,metal edit 3 route and repair (clusters pinned; 3 nets over),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 4 route and repair (read through B1; 2 nets over),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 5 route and repair (repeaters; 4 nets over),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 6 route and repair (a21oi repeater over its load),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 7 route and repair,0.226,0,0.150,,0,,
29,2026-12-25,metal edit 7 signoff (clock slew at tt),0.361,0,0.137,,0,1028488,
29,2026-12-25,metal edit 8 route and repair (clock slew at tt in sign-off),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 9 route and repair (1 net over),0.226,0,0.150,,0,,
29,2026-12-25,metal edit 10 route and repair (adopted),0.226,0,0.150,,0,,
30,2026-12-25,signoff (clean clone),0.502,0,0.107,,0,1027198,0855859
30,2026-12-25,eco signoff (clean clone),0.363,0,0.138,,0,1028488,0855859
30,2026-12-25,metal revision signoff (clean clone),0.362,0,0.137,,0,1028488,0855859
31,2026-12-25,derivative grt T at 3.873 mm2 (trial),-2.94,,,35825,,650958,b22f118
31,2026-12-25,derivative grt T2 at 3.873 mm2 (trial),-2.96,,,35578,,650958,b22f118
31,2026-12-25,derivative grt S at 3.873 mm2 (trial),-2.58,,,43736,,650958,b22f118
31,2026-12-25,derivative grt T 15 um keep-outs at 3.873 mm2 (trial),-3.94,,,22128,,650958,b22f118
31,2026-12-25,derivative grt T at 4.101 mm2 (trial),,,,11532,,650958,b22f118
31,2026-12-25,derivative grt T at 4.297 mm2 (trial),,,,3508,,650958,b22f118
31,2026-12-25,derivative grt T2 at 4.297 mm2 (trial),,,,2743,,650958,b22f118
31,2026-12-25,derivative route T2 at 4.297 mm2 (trial; 1 slew pin left),0.274,0,0.419,2846,0,650958,b22f118
31,2026-12-25,derivative grt T2 at 4.402 mm2 gaps 125/125/80/125 (trial),-1.05,,,1932,,650958,b22f118
31,2026-12-25,derivative route T2 at 4.402 mm2 gaps 110/120/110/115 (trial),0.106,0,0.470,1170,0,650958,b22f118
31,2026-12-25,derivative grt T2 at 4.502 mm2 (trial),-0.88,,,1772,,650958,b22f118
31,2026-12-25,derivative route (adopted),0.261,0,0.512,890,0,650958,75fd814
32,2026-12-25,derivative signoff (build of 75fd814),0.451,0,0.021,,0,770278,75fd814
33,2026-12-26,signoff (clean clone),0.502,0,0.107,,0,1027198,d70b631
33,2026-12-26,eco signoff (clean clone),0.363,0,0.138,,0,1028488,d70b631
33,2026-12-26,metal revision signoff (clean clone),0.362,0,0.137,,0,1028488,d70b631
33,2026-12-26,derivative signoff (clean clone),0.451,0,0.021,,0,770278,d70b631
34,2026-12-26,metal revision 2 signoff (build of 38cdc1f),0.362,0,0.137,,0,1028488,38cdc1f
34,2026-12-26,derivative signoff (build of fc18abb),0.329,0,0.062,2218,0,768048,fc18abb
