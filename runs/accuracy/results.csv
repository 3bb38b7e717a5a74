seed,window_x,window_y,true_x,true_y,fix_x,fix_y,error_x,error_y,error,passed,reason,flags,u0,v0,delta_u,delta_v,score,valid_cells,empty_template_cells,shadowed_template_cells,template_rocks,returns,view_deg,exact_error_x,exact_error_y,exact_error,filled_error,cell_spread_x,cell_spread_y
1,271,377,343.2821,456.4691,87889,116853,0.0343,-0.0121,0.0364,1,0,0,104,111,81,117,317001456,4096,0,0,6,2362631,10.0,0.0031,-0.0433,0.0434,0.0240,0.2887,0.0251
2,11,380,89.6529,446.6825,22977,114364,0.1010,0.0519,0.1135,1,0,0,111,99,-63,-68,282361584,4096,0,0,6,2321270,26.8,0.0854,0.0207,0.0878,0.0253,0.2880,0.0311
3,322,417,373.3131,469.4453,95583,120172,0.0580,-0.0234,0.0625,1,0,0,83,84,95,108,460665215,4096,0,0,5,2380498,7.6,0.0228,-0.0390,0.0452,0.0608,0.2886,0.0175
4,3,382,70.2815,435.0768,18007,111452,0.0584,0.2826,0.2886,0,0,0,99,85,87,92,341616444,4096,0,0,4,2301297,29.4,0.0232,0.2084,0.2097,0.0316,0.2880,0.0122
5,128,423,205.1468,473.4669,52524,121212,0.0251,0.0174,0.0306,1,0,0,109,82,44,124,378535860,4095,1,1,7,2348472,23.2,0.0017,-0.0138,0.0139,0.0084,0.2881,0.0325
6,209,416,275.9433,460.1093,70653,117806,0.0450,0.0704,0.0835,1,0,0,99,76,-3,46,146856892,4096,0,0,6,2336760,17.0,0.0137,0.0313,0.0342,0.0180,0.2884,0.0255
7,71,398,144.7997,479.3669,37089,122705,0.0792,-0.0505,0.0940,1,0,0,106,113,-31,81,149205148,4096,0,0,3,2330599,23.1,0.0558,-0.1013,0.1157,0.0503,0.2882,0.0281
8,333,387,385.6696,461.2435,98748,118038,0.0648,-0.1576,0.1704,1,0,0,85,106,-68,22,158824348,4096,0,0,4,2368715,5.0,0.0336,-0.1576,0.1611,0.0496,0.2885,0.0110
9,128,387,189.7983,459.8521,48613,117664,0.0963,-0.2271,0.2467,1,0,0,94,105,-27,-96,286846327,4096,0,0,6,2333632,24.9,0.0767,-0.2388,0.2508,0.0247,0.2884,0.0069
10,328,384,376.0147,430.9493,96269,110310,0.0361,-0.0508,0.0624,1,0,0,80,79,13,-26,108919967,4096,0,0,5,2385824,4.6,0.0088,-0.0625,0.0632,0.0062,0.2887,0.0245
11,310,403,369.6024,460.8992,94635,117975,0.0656,-0.0594,0.0885,1,0,0,92,90,-85,-41,260090183,4096,0,0,5,2377361,6.1,0.0304,-0.0867,0.0919,0.0349,0.2884,0.0164
12,190,371,248.3808,430.9569,63600,110294,0.0567,-0.1210,0.1336,1,0,0,90,92,112,-42,483086428,4096,0,0,5,2324649,18.9,0.0176,-0.1991,0.1999,0.0237,0.2883,0.0093
13,295,372,348.2037,418.1760,89142,107078,0.0072,0.0975,0.0977,1,0,0,85,78,54,70,174548079,4096,0,0,5,2349519,8.5,-0.0241,0.0818,0.0853,0.0506,0.2884,0.0123
14,275,351,350.0837,416.4245,89629,106627,0.0295,0.0872,0.0921,1,0,0,107,98,29,-125,411724807,4096,0,0,4,2365973,7.8,-0.0408,0.0052,0.0411,0.0503,0.2886,0.0188
15,275,348,343.2869,413.4916,87890,105835,0.0334,-0.0737,0.0809,1,0,0,100,97,82,107,312809920,4096,0,0,7,2359733,11.4,-0.0018,-0.0854,0.0854,0.0487,0.2888,0.0191
16,87,388,153.9436,431.8208,39423,110556,0.0525,0.0386,0.0652,1,0,0,99,76,-1,-36,97327247,4096,0,0,5,2299116,27.4,0.0291,0.0230,0.0370,0.0351,0.2881,0.0283
17,186,391,247.7389,450.8608,63455,115464,0.1321,0.1705,0.2157,1,0,0,94,92,-33,8,190181564,4096,0,0,7,2319884,19.7,0.0931,0.1392,0.1675,0.0269,0.2886,0.0098
18,133,433,204.9510,477.3319,52486,122176,0.0724,-0.0819,0.1093,1,0,0,104,76,6,64,122061911,4096,0,0,5,2339892,18.1,0.0451,-0.1248,0.1327,0.0427,0.2883,0.0109
19,186,397,263.4056,454.9443,67437,116491,0.0202,0.0987,0.1007,1,0,0,109,90,109,11,282220767,4096,0,0,5,2336580,14.6,-0.0150,0.0674,0.0690,0.0477,0.2884,0.0167
20,289,391,338.8803,446.6582,86774,114314,0.0806,-0.1191,0.1438,1,0,0,82,88,-10,-118,298454120,4095,1,1,4,2351727,12.0,-0.0014,-0.1738,0.1738,0.0434,0.2885,0.0159
21,129,433,191.1482,482.7314,48951,123613,0.0666,0.1319,0.1477,1,0,0,94,82,55,-35,182003184,4093,3,3,5,2332975,23.8,0.0315,0.0850,0.0906,0.0361,0.2885,0.0109
22,252,386,322.9681,431.2864,82687,110379,0.0280,-0.1185,0.1217,1,0,0,103,77,-1,43,165433623,4096,0,0,6,2375148,8.3,-0.0150,-0.2122,0.2128,0.0312,0.2884,0.0097
23,109,367,162.1588,415.2963,41526,106316,0.0522,0.0006,0.0522,1,0,0,85,80,54,76,204424688,4096,0,0,5,2323548,22.4,0.0170,-0.0189,0.0255,0.0072,0.2882,0.0189
24,186,344,265.9178,412.9189,68088,105755,0.0509,0.1865,0.1934,1,0,0,112,101,-8,27,69243887,4096,0,0,5,2367408,16.9,0.0275,0.1826,0.1847,0.0306,0.2885,0.0083
25,342,388,403.6640,463.5387,103345,118660,0.0274,-0.0231,0.0358,1,0,0,94,108,-79,-124,410904151,4096,0,0,5,2383104,0.2,-0.0117,-0.0700,0.0709,0.0246,0.2886,0.0276
26,160,394,231.3719,456.7881,59234,116961,0.0109,0.0908,0.0915,1,0,0,103,95,98,-31,303881200,4096,0,0,6,2354229,19.5,-0.0243,0.0791,0.0827,0.0414,0.2882,0.0253
27,206,343,280.2341,424.8353,71739,108764,-0.0036,0.0241,0.0244,1,0,0,106,114,59,-36,183417856,4096,0,0,6,2358556,12.1,-0.0270,0.0007,0.0271,0.0252,0.2883,0.0167
28,272,391,344.6017,456.0842,88236,116775,0.0702,0.0681,0.0978,1,0,0,105,97,-84,39,278906623,4096,0,0,5,2377938,10.1,0.0390,0.0486,0.0623,0.0353,0.2886,0.0150
29,141,366,195.1029,413.3124,49946,105794,-0.0014,-0.0546,0.0546,1,0,0,86,79,26,66,187094066,4095,1,1,4,2355161,21.3,-0.0287,-0.0780,0.0831,0.0589,0.2885,0.0231
30,80,397,130.1617,479.5491,33346,122780,0.0961,0.0603,0.1134,1,0,0,82,115,66,-100,670633326,4095,1,1,8,2323216,27.3,0.0687,0.0447,0.0820,0.0213,0.2881,0.0296
31,276,352,340.0656,427.3523,87062,109411,0.0204,0.0344,0.0400,1,0,0,96,107,22,99,193444864,4096,0,0,6,2365501,6.3,-0.0148,-0.0085,0.0171,0.0338,0.2887,0.0269
32,81,356,141.8174,436.8657,36327,111823,0.0850,-0.0571,0.1024,1,0,0,93,113,-25,-49,232402688,4096,0,0,6,2335180,25.5,0.0420,-0.1001,0.1086,0.0231,0.2880,0.0106
33,384,374,461.5439,443.8951,118168,113662,0.0498,0.0971,0.1091,1,0,0,110,102,-104,-2,270480047,4096,0,0,7,2379339,0.3,0.0225,0.0971,0.0997,0.0380,0.2884,0.0090
34,102,384,164.0826,464.9270,42014,119045,0.0346,0.0925,0.0988,1,0,0,94,113,30,5,76719600,4096,0,0,4,2335992,23.4,0.0151,0.0769,0.0784,0.0241,0.2880,0.0167
35,91,403,152.9233,449.8657,39163,115156,0.0572,-0.0376,0.0684,1,0,0,94,79,-5,-44,148021046,4095,1,1,6,2322908,26.9,0.0259,-0.0532,0.0592,0.0234,0.2878,0.0235
36,181,369,233.5307,445.5722,59800,114081,0.0630,0.0567,0.0848,1,0,0,85,109,-104,-95,388152799,4096,0,0,6,2364035,20.4,0.0122,-0.0487,0.0502,0.0294,0.2885,0.0135
37,116,419,174.5904,483.2419,44720,123706,0.0971,-0.0153,0.0983,1,0,0,91,96,-80,58,407521535,4096,0,0,5,2361906,21.0,0.0698,-0.0270,0.0749,0.0635,0.2884,0.0263
38,289,413,336.8120,482.0814,86238,123392,0.0552,-0.0814,0.0983,1,0,0,80,101,-34,0,123172103,4096,0,0,5,2353017,7.8,0.0278,-0.1283,0.1313,0.0415,0.2885,0.0257
39,55,401,121.9780,446.8512,31246,114386,0.0766,-0.0309,0.0826,1,0,0,99,78,14,-46,153718983,4096,0,0,6,2325529,29.3,0.0454,-0.0465,0.0650,0.0361,0.2878,0.0188
40,132,389,209.1168,464.0467,53537,118801,0.0121,0.0197,0.0231,1,0,0,109,107,33,17,90724096,4096,0,0,4,2339004,16.9,-0.0153,0.0002,0.0153,0.0404,0.2884,0.0144
41,162,427,242.1393,471.5584,62010,120745,0.0872,0.1018,0.1340,1,0,0,112,77,58,-87,359984092,4096,0,0,7,2300663,18.8,0.0638,0.0666,0.0922,0.0523,0.2880,0.0141
42,104,431,182.3217,478.2096,46693,122406,0.0728,-0.0611,0.0951,1,0,0,110,79,101,38,294546655,4096,0,0,3,2351776,23.8,0.0533,-0.0963,0.1101,0.0587,0.2879,0.0263
43,29,346,98.7887,412.9622,25322,105719,0.1254,0.0027,0.1254,1,0,0,102,99,-22,-9,121990634,4095,1,1,5,2302273,26.9,0.1059,-0.0208,0.1079,0.0553,0.2881,0.0259
44,264,384,316.3165,454.0139,80987,116247,0.0390,0.0760,0.0854,1,0,0,84,102,91,23,216446448,4096,0,0,5,2373270,11.5,0.0116,0.0682,0.0691,0.0275,0.2887,0.0226
45,52,417,100.5556,471.2314,25766,120571,0.0928,-0.2509,0.2675,0,0,0,81,86,-90,-5,215186375,4096,0,0,6,2350858,25.8,0.0538,-0.2587,0.2642,0.0580,0.2884,0.0061
46,249,415,332.9898,469.4842,85251,120242,0.0219,0.2111,0.2122,1,0,0,116,87,3,-78,149889063,4096,0,0,5,2374694,6.0,0.0063,0.1994,0.1995,0.0157,0.2885,0.0104
47,126,351,196.6879,413.6776,50377,105898,0.0973,-0.0135,0.0982,1,0,0,103,95,-55,-86,412514556,4096,0,0,8,2351029,19.0,0.0816,-0.0330,0.0881,0.0504,0.2881,0.0195
48,74,362,124.4650,414.6076,31902,106173,0.1522,0.1307,0.2006,1,0,0,83,85,-98,-67,329708063,4096,0,0,3,2325604,24.7,0.0975,0.0956,0.1365,0.0235,0.2881,0.0248
49,228,384,300.6258,428.5117,76978,109703,0.0696,0.0157,0.0713,1,0,0,105,77,-78,-121,454375375,4096,0,0,8,2380493,11.8,0.0344,0.0196,0.0396,0.0550,0.2886,0.0090
50,132,351,196.9656,425.5720,50434,108950,0.0422,0.0140,0.0445,1,0,0,97,107,2,-106,258344304,4096,0,0,6,2339215,22.1,0.0188,-0.0056,0.0196,0.0218,0.2883,0.0311
51,164,355,215.7579,435.3462,55250,111452,0.0624,0.0132,0.0638,1,0,0,84,112,-46,92,305855744,4095,1,1,5,2362681,16.2,0.0468,-0.0610,0.0769,0.0405,0.2886,0.0203
52,350,392,425.6603,474.5902,108988,121567,0.0741,0.2809,0.2905,0,0,0,108,115,-68,-33,167713447,4096,0,0,5,2374077,3.7,0.0468,0.2731,0.2770,0.0522,0.2886,0.0099
53,205,381,269.9976,463.4325,69130,118700,0.0414,0.2394,0.2429,1,0,0,97,115,10,-84,218892231,4096,0,0,6,2354847,18.4,0.0180,0.2042,0.2050,0.0225,0.2883,0.0099
54,148,436,205.0505,485.5101,52511,124345,0.0706,0.2125,0.2239,1,0,0,89,82,31,-71,204141552,4096,0,0,5,2346201,19.8,0.0354,0.2125,0.2154,0.0084,0.2878,0.0108
55,282,379,362.0277,430.4950,92689,110210,0.0387,0.0128,0.0408,1,0,0,112,84,17,-126,605744060,4096,0,0,6,2378545,3.0,-0.0355,-0.0224,0.0420,0.0297,0.2885,0.0285
56,307,368,366.9305,451.2691,93962,115519,0.1086,-0.0230,0.1110,1,0,0,92,115,10,63,198798399,4096,0,0,3,2373313,6.8,0.0774,-0.0386,0.0865,0.0797,0.2887,0.0174
57,207,353,273.2076,428.3491,69944,109665,0.0112,0.0298,0.0319,1,0,0,98,107,56,97,285032192,4096,0,0,4,2347449,16.7,-0.0201,0.0142,0.0246,0.0294,0.2886,0.0280
58,297,391,342.3733,463.1255,87656,118582,0.0329,0.0854,0.0915,1,0,0,77,104,104,54,425809871,4096,0,0,5,2366370,8.2,-0.0139,0.0502,0.0521,0.0408,0.2884,0.0132
59,62,380,113.6771,450.4949,29129,115291,0.1080,-0.1395,0.1764,1,0,0,84,102,-55,91,382846880,4095,1,1,4,2356872,27.9,0.0689,-0.1629,0.1769,0.0028,0.2884,0.0208
60,305,400,349.4005,461.3520,89453,118120,0.0253,0.0543,0.0599,1,0,0,76,93,109,104,341211964,4096,0,0,4,2375936,5.2,-0.0137,0.0503,0.0522,0.0469,0.2885,0.0122
61,119,412,164.6705,475.9415,42179,121848,0.0913,0.0273,0.0952,1,0,0,78,96,-61,-8,143785095,4096,0,0,5,2359815,23.5,0.0678,0.0077,0.0683,0.0535,0.2887,0.0197
62,175,357,256.6727,412.4165,65735,105672,0.1046,0.3647,0.3794,0,0,0,114,88,-57,-56,260721756,4096,0,0,6,2340456,19.4,0.0694,0.3530,0.3598,0.0137,0.2881,0.0078
63,297,387,358.8610,436.9784,91879,111881,0.0414,0.0567,0.0702,1,0,0,94,82,-25,9,142791271,4096,0,0,4,2370347,5.2,0.0062,0.0372,0.0377,0.0142,0.2888,0.0144
64,209,372,264.5714,418.7722,67760,107211,0.1161,0.0208,0.1179,1,0,0,88,79,-80,-53,303410032,4096,0,0,6,2360857,17.3,0.0887,0.0208,0.0911,0.0573,0.2886,0.0092
65,41,367,102.4100,437.0394,26248,111875,0.1212,-0.0277,0.1244,1,0,0,94,102,-120,3,357005414,4095,1,1,6,2331671,27.7,0.0705,-0.0355,0.0789,0.0142,0.2883,0.0319
66,251,361,322.8650,410.7748,82662,105156,0.0335,-0.0092,0.0347,1,0,0,104,82,-26,-60,209184887,4096,0,0,6,2361687,9.3,0.0100,-0.0287,0.0304,0.0394,0.2884,0.0186
67,8,358,57.8976,427.4434,14844,109414,0.0868,-0.0449,0.0977,1,0,0,82,101,-4,102,280305199,4096,0,0,4,2303457,28.7,0.0594,-0.0684,0.0906,0.0175,0.2881,0.0219
68,25,391,100.9731,448.2802,25873,114838,0.0933,0.3057,0.3196,0,0,0,108,90,17,-106,319054064,4094,2,2,5,2325555,27.6,0.0464,0.2862,0.2899,0.0211,0.2881,0.0078
69,309,380,374.1805,427.4571,95807,109450,0.0656,0.0819,0.1050,1,0,0,97,80,63,-118,331203612,4096,0,0,6,2372508,7.1,-0.0203,-0.0040,0.0207,0.0245,0.2884,0.0261
70,102,388,147.1400,466.5215,37673,119404,0.0202,-0.0996,0.1016,1,0,0,77,110,41,108,241079152,4096,0,0,3,2333381,22.6,-0.0150,-0.1191,0.1201,0.0190,0.2881,0.0107
71,97,360,145.0056,408.5130,37133,104568,0.0451,-0.0442,0.0632,1,0,0,80,80,13,120,175114399,4096,0,0,3,2299151,28.1,0.0139,-0.0989,0.0999,0.0229,0.2880,0.0273
72,73,358,125.6506,419.8847,32192,107462,0.0994,-0.1112,0.1492,1,0,0,85,94,-64,-58,193943292,4096,0,0,5,2325323,26.3,0.0799,-0.1190,0.1434,0.0374,0.2883,0.0107
73,254,419,312.7973,464.9511,80089,119070,0.0503,0.1661,0.1735,1,0,0,91,78,-39,30,95936368,4096,0,0,6,2366833,9.6,0.0308,0.1661,0.1689,0.0373,0.2885,0.0081
74,0,413,81.3259,477.8874,20852,122358,0.1272,0.0735,0.1469,1,0,0,113,97,116,-10,209649167,4096,0,0,4,2320955,29.5,0.0686,0.0657,0.0950,0.0314,0.2881,0.0254
75,321,405,387.5412,455.1041,99216,116517,0.0213,0.0404,0.0457,1,0,0,99,82,-112,37,459564800,4096,0,0,8,2376954,2.1,-0.0177,0.0365,0.0406,0.0424,0.2886,0.0113
76,187,350,260.3785,410.3693,66665,105114,0.0317,0.2322,0.2344,1,0,0,105,93,105,-102,324820208,4096,0,0,4,2356415,15.0,-0.0035,0.1971,0.1971,0.0234,0.2884,0.0116
77,323,428,401.1787,473.5626,102704,121289,0.0088,0.2226,0.2228,1,0,0,110,78,48,-55,230919783,4096,0,0,4,2376956,4.7,-0.0108,0.1874,0.1877,0.0187,0.2886,0.0272
78,302,373,346.5446,439.4262,88717,112510,0.0062,0.0660,0.0662,1,0,0,77,98,-115,126,656523374,4095,1,1,5,2366990,10.4,-0.0251,0.0074,0.0262,0.0038,0.2884,0.0296
79,90,420,166.3996,481.1075,42622,123197,0.0926,0.1307,0.1602,1,0,0,108,93,126,61,455455600,4096,0,0,5,2328086,25.4,0.0536,0.0722,0.0899,0.0363,0.2883,0.0163
80,236,337,320.0182,418.5122,81938,107121,0.0521,-0.0708,0.0879,1,0,0,116,113,18,113,185489116,4096,0,0,4,2354239,13.6,0.0248,-0.0825,0.0861,0.0236,0.2885,0.0201
81,73,414,129.3418,484.3445,33120,123966,0.0332,-0.1023,0.1075,1,0,0,88,102,96,62,397782903,4096,0,0,7,2325193,24.9,-0.0137,-0.1414,0.1420,0.0497,0.2881,0.0248
82,249,346,302.6429,416.6574,77475,106675,-0.0062,0.0419,0.0423,1,0,0,86,103,-93,-77,398242887,4096,0,0,4,2347171,15.2,-0.0452,0.0223,0.0505,0.0550,0.2884,0.0194
83,130,435,205.2536,480.8641,52551,123130,0.0237,0.1125,0.1149,1,0,0,107,78,71,-6,223659935,4096,0,0,8,2333425,18.9,-0.0036,0.0968,0.0969,0.0329,0.2880,0.0215
84,159,341,207.9818,412.1955,53257,105539,0.0533,0.0662,0.0850,1,0,0,81,103,9,67,257063936,4096,0,0,4,2373343,18.7,0.0182,0.0350,0.0394,0.0199,0.2884,0.0326
85,83,330,131.9621,412.6571,33801,105657,0.0730,0.0655,0.0981,1,0,0,81,115,9,-71,165398055,4096,0,0,8,2346372,26.7,0.0496,0.0382,0.0626,0.0382,0.2879,0.0256
86,140,367,219.9191,421.7253,56314,107967,0.0575,0.0208,0.0611,1,0,0,112,87,-6,-65,215026647,4096,0,0,5,2368768,17.5,0.0301,0.0169,0.0346,0.0516,0.2885,0.0089
87,264,417,330.7058,483.5650,84675,123800,0.0559,0.0287,0.0629,1,0,0,99,99,-61,-104,356262640,4096,0,0,4,2360454,11.9,0.0130,-0.0064,0.0145,0.0329,0.2886,0.0219
88,176,394,258.8824,457.5554,66289,117167,0.0590,0.1282,0.1411,1,0,0,115,96,-15,-81,378149879,4096,0,0,6,2352580,17.8,0.0317,0.0657,0.0729,0.0302,0.2883,0.0081
89,293,371,344.5559,423.5199,88220,108467,0.0534,0.1793,0.1871,1,0,0,84,85,-100,-77,170595527,4096,0,0,4,2374885,5.7,0.0183,0.1637,0.1647,0.0499,0.2888,0.0229
90,243,346,316.1514,420.5003,80942,107644,0.0283,-0.0159,0.0325,1,0,0,105,106,46,124,461910263,4096,0,0,5,2373052,9.2,-0.0147,-0.0393,0.0420,0.0267,0.2887,0.0267
91,304,402,380.2509,446.3909,97336,114306,-0.0321,0.1169,0.1212,1,0,0,108,77,56,-126,309586247,4096,0,0,4,2382570,1.6,-0.0438,0.1012,0.1103,0.0530,0.2887,0.0260
92,99,368,158.6619,432.4109,40640,110721,0.0881,0.0930,0.1281,1,0,0,92,97,-64,-127,392093946,4095,1,1,5,2316144,26.4,0.0569,0.0188,0.0599,0.0550,0.2881,0.0256
93,128,377,191.5710,456.8992,49062,116971,0.0774,0.0188,0.0797,1,0,0,96,112,-90,-21,336483228,4096,0,0,6,2333624,19.1,0.0383,-0.0047,0.0386,0.0490,0.2883,0.0188
94,395,397,444.7517,473.0190,113867,121103,0.0412,0.0396,0.0572,1,0,0,82,108,-53,15,133761984,4096,0,0,5,2382617,0.4,0.0217,0.0279,0.0353,0.0244,0.2888,0.0158
95,91,373,136.5303,453.9836,34973,116230,0.0830,0.0398,0.0920,1,0,0,78,113,-99,6,385262271,4096,0,0,7,2333312,24.2,0.0478,0.0046,0.0480,0.0049,0.2882,0.0209
96,237,415,299.8063,471.9596,76771,120838,0.0804,0.0638,0.1027,1,0,0,95,89,-29,6,174408591,4096,0,0,6,2351510,15.7,0.0531,0.0404,0.0667,0.0288,0.2882,0.0274
97,88,380,169.9918,439.2055,43529,112457,0.0434,0.0796,0.0907,1,0,0,114,91,9,73,194299248,4096,0,0,6,2341379,24.4,0.0082,0.0523,0.0529,0.0299,0.2883,0.0238
98,247,376,320.0302,445.3924,81931,114039,0.0127,0.0724,0.0735,1,0,0,105,101,11,119,350612668,4096,0,0,6,2385789,7.9,-0.0185,0.0255,0.0315,0.0199,0.2887,0.0290
99,63,361,141.4743,442.2296,36232,113215,0.0570,0.0165,0.0593,1,0,0,111,113,-120,63,341643887,4096,0,0,4,2334070,24.1,0.0101,-0.0108,0.0148,0.0244,0.2882,0.0264
100,253,346,312.5246,420.6169,80016,107678,0.0379,0.0003,0.0379,1,0,0,92,107,-112,-98,601648047,4096,0,0,6,2368899,8.3,-0.0051,-0.0740,0.0741,0.0265,0.2885,0.0161
101,364,374,440.4133,441.8251,112744,113103,-0.0070,-0.0165,0.0180,1,0,0,108,100,104,-49,269770154,4095,1,1,5,2380236,1.2,-0.0422,-0.0517,0.0667,0.0375,0.2886,0.0253
102,185,350,266.8164,414.8190,68322,106212,0.0664,0.0716,0.0977,1,0,0,114,97,-30,-28,197612615,4096,0,0,6,2370494,11.8,0.0430,0.0404,0.0590,0.0399,0.2885,0.0245
103,401,413,445.0151,485.5663,113929,124290,0.0201,-0.0584,0.0618,1,0,0,76,105,9,-126,299066304,4096,0,0,8,2385950,0.5,0.0123,-0.1053,0.1060,0.0238,0.2888,0.0284
104,189,403,237.4116,471.9817,60779,120832,0.0064,0.0183,0.0194,1,0,0,80,101,107,0,246198016,4096,0,0,3,2353007,15.5,-0.0288,-0.0129,0.0316,0.0525,0.2884,0.0249
105,115,387,189.6294,459.2420,48572,117561,0.1050,-0.0194,0.1068,1,0,0,107,104,-68,57,183353583,4096,0,0,3,2341012,20.0,0.0855,-0.0467,0.0974,0.0691,0.2884,0.0301
106,179,383,223.9382,460.3530,57343,117945,0.0579,0.3697,0.3742,0,0,0,77,110,-1,-71,133996540,4096,0,0,3,2361823,19.1,0.0345,0.3345,0.3363,0.0258,0.2884,0.0065
107,95,424,139.7711,483.1084,35791,123675,0.0374,-0.0029,0.0376,1,0,0,77,91,-49,27,103563663,4096,0,0,5,2354658,22.7,0.0218,-0.0420,0.0473,0.0341,0.2882,0.0215
108,101,382,181.0558,431.5580,46358,110520,0.0301,0.1607,0.1635,1,0,0,112,82,22,-72,181798384,4096,0,0,7,2337457,24.7,0.0067,0.1529,0.1531,0.0185,0.2878,0.0138
109,299,381,367.9245,438.3709,94201,112179,0.0482,-0.1716,0.1783,1,0,0,101,89,-7,51,166338471,4096,0,0,5,2374213,3.1,0.0208,-0.2341,0.2351,0.0423,0.2886,0.0109
110,341,365,420.4570,426.7106,107651,109244,0.0547,0.0238,0.0596,1,0,0,112,94,-125,-68,491681340,4096,0,0,8,2376861,0.7,-0.0039,-0.0036,0.0053,0.0223,0.2886,0.0223
111,130,380,212.9349,450.2625,54502,115305,-0.0365,0.1477,0.1521,1,0,0,115,102,-26,105,304764672,4096,0,0,4,2320804,19.0,-0.0560,0.1359,0.1470,0.0561,0.2882,0.0271
112,71,359,135.1504,428.0307,34605,109594,0.0254,0.0708,0.0753,1,0,0,96,101,45,26,200182431,4096,0,0,5,2312687,24.9,0.0059,0.0474,0.0478,0.0257,0.2880,0.0269
113,269,340,321.8708,412.8244,82407,105711,0.0316,0.1092,0.1137,1,0,0,85,105,-25,-17,46758855,4096,0,0,4,2351184,13.1,0.0042,0.0897,0.0898,0.0494,0.2887,0.0269
114,346,367,423.1522,437.8062,108328,112092,0.0041,0.0532,0.0534,1,0,0,109,103,40,-36,118581471,4096,0,0,4,2371373,1.8,-0.0155,0.0102,0.0185,0.0510,0.2885,0.0214
115,198,381,268.5560,451.3787,68766,115552,0.0612,-0.0037,0.0613,1,0,0,103,102,-98,96,572981852,4096,0,0,6,2357866,13.7,0.0339,-0.0662,0.0744,0.0312,0.2883,0.0141
116,169,329,250.6035,408.1853,64176,104514,0.0840,0.0726,0.1110,1,0,0,114,111,-80,66,371703292,4096,0,0,7,2364721,13.3,0.0450,0.0530,0.0695,0.0386,0.2882,0.0202
117,166,407,235.1180,482.1560,60202,123400,0.0461,-0.1247,0.1330,1,0,0,101,107,42,8,169783612,4096,0,0,4,2355485,19.0,0.0070,-0.1599,0.1601,0.0298,0.2884,0.0239
118,128,414,189.7244,485.5671,48586,124307,0.0646,0.0072,0.0650,1,0,0,94,104,-54,-109,246746844,4096,0,0,4,2351505,20.1,0.0334,-0.0046,0.0337,0.0263,0.2885,0.0236
119,314,378,377.6796,458.9983,96701,117529,0.0587,0.0993,0.1154,1,0,0,96,113,-67,25,258699888,4096,0,0,5,2386958,6.3,0.0314,0.0876,0.0930,0.0236,0.2884,0.0224
120,213,350,289.5460,426.7590,74143,109266,0.0751,0.0613,0.0969,1,0,0,109,109,-97,-46,386442871,4096,0,0,9,2373962,10.9,0.0321,0.0222,0.0391,0.0357,0.2887,0.0268
121,134,373,202.5202,445.7475,51864,114082,0.0736,-0.1147,0.1363,1,0,0,101,105,-104,-94,511089327,4096,0,0,9,2341564,21.3,0.0306,-0.1460,0.1492,0.0113,0.2885,0.0125
122,232,405,301.4366,449.7025,77181,115106,0.0517,-0.0697,0.0867,1,0,0,101,77,125,-94,667497791,4096,0,0,7,2370773,9.1,0.0087,-0.0736,0.0741,0.0358,0.2884,0.0076
123,272,381,342.6077,446.9643,87725,114396,0.0681,-0.1049,0.1251,1,0,0,103,98,-83,-36,223233372,4096,0,0,7,2366223,9.6,0.0408,-0.1244,0.1309,0.0376,0.2887,0.0188
124,395,350,443.1858,418.8374,113454,107228,-0.0061,0.0220,0.0228,1,0,0,80,101,46,-36,174821532,4096,0,0,4,2370168,1.1,-0.0295,0.0024,0.0296,0.0448,0.2885,0.0215
125,172,332,225.5152,414.3788,57765,106039,0.1293,-0.1640,0.2088,1,0,0,86,114,-91,55,360615015,4096,0,0,8,2342977,22.0,0.0980,-0.1718,0.1978,0.0555,0.2882,0.0180
126,154,379,232.4711,436.5829,59525,111775,0.0485,0.0382,0.0617,1,0,0,111,90,-123,-97,557350748,4096,0,0,9,2370401,15.2,-0.0023,-0.0790,0.0790,0.0093,0.2885,0.0251
127,133,347,204.0207,417.0604,52238,106783,0.0339,0.0606,0.0695,1,0,0,103,102,14,31,99297116,4096,0,0,4,2341445,18.7,0.0105,0.0646,0.0654,0.0161,0.2882,0.0181
128,346,411,410.5892,467.8176,105134,119775,0.0905,0.0535,0.1051,1,0,0,97,89,-82,-33,174235895,4096,0,0,6,2375114,2.1,0.0514,-0.0012,0.0514,0.0449,0.2887,0.0116
129,157,428,215.3095,484.1845,55128,123948,0.0342,-0.0126,0.0365,1,0,0,90,88,88,44,267518103,4096,0,0,4,2360162,18.2,-0.0087,-0.0673,0.0678,0.0623,0.2883,0.0281
130,40,386,97.8787,468.2739,25093,119874,0.1408,-0.0160,0.1418,1,0,0,90,114,5,66,195501654,4095,1,1,6,2307016,29.3,0.1096,-0.0434,0.1179,0.0395,0.2880,0.0212
131,33,358,101.5482,410.0204,26029,104977,0.1276,0.0460,0.1357,1,0,0,101,84,-83,17,344893761,4094,2,1,7,2320493,28.1,0.0808,-0.0751,0.1103,0.0536,0.2883,0.0077
132,298,433,375.4692,481.8761,96123,123375,0.0113,0.0575,0.0586,1,0,0,109,81,123,-17,255932912,4096,0,0,5,2365062,8.6,-0.0278,0.0380,0.0470,0.0211,0.2888,0.0248
133,154,406,203.7782,469.4965,52191,120289,0.0929,0.3824,0.3935,0,0,0,82,96,-33,-31,102996047,4096,0,0,4,2346014,22.4,0.0694,0.3668,0.3733,0.0467,0.2882,0.0063
134,143,397,220.4173,475.4707,56429,121741,0.0085,0.0801,0.0805,1,0,0,109,111,109,-115,454297820,4096,0,0,5,2356579,18.7,-0.0305,0.0723,0.0784,0.0067,0.2884,0.0117
135,250,410,298.7558,483.9746,76501,123904,0.0763,0.0254,0.0804,1,0,0,81,106,-43,0,122813559,4096,0,0,8,2351422,13.4,0.0567,0.0098,0.0576,0.0385,0.2885,0.0280
136,224,369,303.9414,419.2310,77818,107366,0.0352,0.1675,0.1711,1,0,0,112,82,-6,102,199985151,4096,0,0,5,2355824,10.3,0.0117,0.1479,0.1484,0.0327,0.2884,0.0145
137,218,380,263.3299,447.7096,67415,114607,0.0100,-0.0260,0.0278,1,0,0,77,100,87,-81,312302775,4096,0,0,4,2361025,15.2,-0.0134,-0.0377,0.0400,0.0295,0.2886,0.0212
138,332,412,387.4717,463.1286,99203,118580,0.0400,0.0745,0.0846,1,0,0,88,83,-125,52,414505408,4096,0,0,4,2389322,0.8,0.0048,0.1058,0.1059,0.0198,0.2884,0.0101
139,243,398,321.6363,481.1137,82352,123136,0.0512,-0.1137,0.1247,1,0,0,111,115,-80,0,220143511,4096,0,0,6,2389830,9.2,0.0200,-0.1137,0.1155,0.0408,0.2881,0.0098
140,291,376,353.8896,450.4241,90605,115353,0.0362,0.1736,0.1773,1,0,0,95,107,-19,-103,333301980,4096,0,0,5,2362311,10.5,0.0088,0.1462,0.1465,0.0274,0.2886,0.0278
141,322,394,390.8262,463.7730,100056,118710,0.0176,-0.0621,0.0645,1,0,0,101,102,-40,-74,204646256,4096,0,0,8,2352162,6.6,-0.0059,-0.0777,0.0779,0.0123,0.2886,0.0270
142,218,358,285.5296,415.8863,73113,106466,0.0680,-0.0035,0.0681,1,0,0,100,90,-103,-30,392545008,4096,0,0,5,2357699,15.6,0.0407,0.0004,0.0407,0.0344,0.2884,0.0151
143,79,339,162.4080,406.4303,41629,104049,0.2052,0.0111,0.2055,1,0,0,116,99,-99,113,677155647,4096,0,0,8,2302871,26.6,0.1623,-0.0045,0.1623,0.0057,0.2879,0.0083
144,300,344,361.2559,424.5414,92483,108719,0.0058,0.1422,0.1423,1,0,0,93,113,67,-81,253118704,4096,0,0,3,2379582,4.3,-0.0098,0.1032,0.1036,0.0099,0.2887,0.0213
145,280,416,324.1748,467.5215,82999,119721,0.0401,0.1386,0.1443,1,0,0,76,84,55,-87,374928415,4096,0,0,8,2365216,7.8,0.0166,0.0722,0.0741,0.0090,0.2887,0.0276
146,56,364,105.7869,412.7841,27111,105653,0.1154,-0.0771,0.1388,1,0,0,82,81,-25,-75,151965974,4095,1,1,5,2323039,29.5,0.0842,-0.0810,0.1168,0.0507,0.2880,0.0045
147,196,396,246.3401,464.7741,63069,118976,0.0232,-0.0241,0.0334,1,0,0,82,101,93,-64,266263015,4096,0,0,6,2359567,16.4,-0.0198,-0.0515,0.0551,0.0334,0.2885,0.0121
148,104,440,153.4523,486.2758,39315,124564,0.1219,0.3023,0.3260,0,0,0,82,79,-109,-108,779377885,4094,2,2,7,2321473,22.0,0.0789,0.2789,0.2898,0.0188,0.2875,0.0106
149,311,344,388.3524,421.3901,99414,107829,-0.0165,-0.1830,0.1838,1,0,0,109,109,86,53,247891871,4096,0,0,6,2386418,0.8,-0.0477,-0.2104,0.2157,0.0583,0.2887,0.0269
150,143,415,220.4272,466.8308,56455,119552,0.1001,0.1692,0.1966,1,0,0,110,84,-121,0,353304863,4096,0,0,6,2341606,20.1,0.0532,0.1457,0.1551,0.0170,0.2883,0.0112
151,358,412,417.3240,461.3371,106839,118087,0.0158,-0.0598,0.0618,1,0,0,91,81,87,71,287062399,4096,0,0,5,2387287,4.0,-0.0076,-0.0793,0.0796,0.0203,0.2884,0.0277
152,169,363,218.6597,417.0785,55987,106780,0.0395,0.0309,0.0501,1,0,0,82,86,-77,28,228595136,4096,0,0,5,2324442,17.2,0.0121,0.0075,0.0143,0.0230,0.2882,0.0268
153,72,328,131.7075,407.2041,33740,104240,0.0894,-0.0166,0.0909,1,0,0,92,111,-52,48,231717244,4096,0,0,6,2342924,23.5,0.0660,-0.0439,0.0792,0.0419,0.2884,0.0304
154,35,420,97.1950,475.5355,24910,121695,0.1097,-0.1644,0.1976,1,0,0,94,87,78,95,460765934,4093,3,3,4,2315175,30.0,0.0823,-0.1918,0.2087,0.0092,0.2881,0.0216
155,251,388,322.1853,454.4800,82486,116334,0.0256,-0.0503,0.0565,1,0,0,103,98,54,110,317536988,4096,0,0,4,2363763,9.3,-0.0017,-0.0464,0.0464,0.0155,0.2884,0.0090
156,347,392,397.5282,454.5097,101781,116370,0.0538,0.0606,0.0811,1,0,0,83,95,-107,-110,326884976,4096,0,0,5,2381671,1.7,0.0226,0.0255,0.0340,0.0342,0.2885,0.0249
157,346,437,391.0299,487.6713,100106,124899,0.0091,0.2154,0.2156,1,0,0,77,83,10,-29,141206039,4096,0,0,7,2371716,3.9,-0.0221,0.1490,0.1507,0.0363,0.2884,0.0138
158,330,398,397.1623,476.3686,101675,121987,0.0057,0.1431,0.1432,1,0,0,99,111,43,-125,436032695,4096,0,0,6,2353358,6.2,-0.0139,0.1353,0.1360,0.0141,0.2885,0.0146
159,0,406,55.3552,460.2822,14200,117831,0.1136,-0.0048,0.1137,1,0,0,87,86,120,71,523884336,4090,6,6,5,2327893,29.9,0.0784,-0.0244,0.0821,0.0356,0.2883,0.0239
160,302,362,349.4049,426.0457,89453,109069,0.0209,0.0051,0.0215,1,0,0,79,96,109,13,189025135,4096,0,0,5,2381953,6.9,-0.0104,0.0051,0.0116,0.0194,0.2885,0.0101
161,77,431,159.6821,476.6377,40901,122029,0.0874,0.0381,0.0954,1,0,0,115,78,-59,-83,151457392,4096,0,0,2,2367360,23.9,0.0445,0.0186,0.0482,0.0369,0.2884,0.0246
162,111,391,161.2229,472.3318,41286,120899,0.0506,-0.0700,0.0864,1,0,0,82,113,70,67,300966844,4096,0,0,4,2314836,22.5,0.0193,-0.1130,0.1146,0.0195,0.2882,0.0214
163,1,373,84.4920,419.0404,21653,107272,0.0901,-0.0091,0.0905,1,0,0,116,78,-107,8,314710724,4095,1,1,5,2302505,28.0,0.0471,-0.0482,0.0674,0.0185,0.2881,0.0234
164,245,364,305.2113,443.8809,78138,113656,0.0152,0.0878,0.0891,1,0,0,92,112,58,-8,123266160,4096,0,0,5,2354336,15.2,-0.0160,0.0761,0.0778,0.0331,0.2885,0.0305
165,226,411,296.6453,456.1583,75964,116814,0.0890,0.1464,0.1714,1,0,0,103,77,-68,78,334744263,4096,0,0,5,2356395,14.8,0.0578,0.1230,0.1359,0.0482,0.2884,0.0111
166,292,366,374.4414,431.8228,95864,110494,0.0274,-0.2057,0.2075,1,0,0,114,98,120,-98,377339248,4096,0,0,6,2369670,5.7,-0.0312,-0.2916,0.2933,0.0223,0.2885,0.0092
167,142,367,224.0561,422.8777,57362,108301,0.0142,0.1731,0.1737,1,0,0,114,88,18,13,118151408,4096,0,0,6,2335087,16.9,-0.0014,0.1457,0.1457,0.0252,0.2884,0.0217
168,195,387,252.6300,457.6555,64691,117205,0.0692,0.1765,0.1896,1,0,0,90,103,-77,-43,263223319,4096,0,0,3,2349307,16.3,0.0497,0.0476,0.0688,0.0476,0.2883,0.0087
169,62,406,138.9649,470.5920,35589,120444,0.0546,-0.1077,0.1207,1,0,0,109,96,5,124,293253216,4094,2,2,5,2301773,24.7,0.0351,-0.1350,0.1395,0.0210,0.2878,0.0184
170,196,382,244.7232,450.1808,62676,115237,0.1049,-0.0362,0.1110,1,0,0,81,100,-44,37,194854256,4096,0,0,5,2333888,19.1,0.0776,-0.0440,0.0892,0.0549,0.2881,0.0183
171,139,434,220.0452,479.9539,56344,122878,0.0485,0.0383,0.0618,1,0,0,113,78,24,-2,152025564,4096,0,0,6,2360896,21.6,0.0095,0.0148,0.0176,0.0052,0.2886,0.0196
172,158,360,216.2898,419.7139,55380,107466,0.0384,0.0752,0.0844,1,0,0,90,92,84,-54,333668023,4096,0,0,6,2346992,18.6,0.0032,0.0595,0.0596,0.0345,0.2883,0.0296
173,185,380,247.5589,452.7538,63400,115888,0.0973,-0.0663,0.1177,1,0,0,95,105,-88,-80,328646844,4096,0,0,6,2380904,13.8,0.0700,-0.0780,0.1048,0.0441,0.2884,0.0143
174,154,355,200.4575,416.8288,51334,106695,0.0660,-0.0515,0.0837,1,0,0,79,94,-122,-57,537709532,4096,0,0,6,2346532,22.1,0.0191,-0.0515,0.0549,0.0333,0.2882,0.0221
175,279,388,351.3601,438.7162,89959,112295,0.0423,-0.0638,0.0766,1,0,0,104,83,103,-89,345603159,4096,0,0,7,2385567,4.2,-0.0007,-0.0716,0.0717,0.0307,0.2884,0.0120
176,107,414,179.2849,464.2305,45905,118840,0.0315,-0.0117,0.0336,1,0,0,104,82,81,56,309452407,4096,0,0,6,2336413,22.1,0.0041,-0.0469,0.0471,0.0524,0.2880,0.0294
177,274,340,330.8295,407.7921,84708,104360,0.0611,-0.1358,0.1489,1,0,0,89,100,-28,-88,232033374,4095,1,1,3,2359984,7.5,0.0416,-0.1749,0.1798,0.0440,0.2884,0.0095
178,185,365,259.2112,436.0135,66361,111643,0.0115,0.0919,0.0926,1,0,0,106,103,57,27,195762823,4096,0,0,6,2335799,16.8,-0.0120,0.0802,0.0811,0.0359,0.2882,0.0285
179,24,382,81.2684,447.1675,20820,114484,0.0598,0.0356,0.0696,1,0,0,89,97,84,52,342134784,4096,0,0,7,2341590,28.9,0.0246,0.0200,0.0317,0.0482,0.2882,0.0288
180,265,385,313.3749,468.5242,80224,119967,0.0001,0.0968,0.0968,1,0,0,80,116,96,-97,444323644,4096,0,0,6,2353008,10.8,-0.0234,0.0890,0.0921,0.0409,0.2886,0.0210
181,360,353,405.2049,423.3752,103732,108383,-0.0017,-0.0041,0.0045,1,0,0,77,102,52,95,292990400,4096,0,0,6,2379756,4.6,-0.0252,-0.0315,0.0403,0.0506,0.2885,0.0235
182,144,398,188.3791,458.1408,48238,117280,0.0506,-0.0158,0.0530,1,0,0,76,92,110,32,501627175,4096,0,0,8,2324675,22.4,0.0193,-0.0783,0.0806,0.0275,0.2883,0.0156
183,293,409,356.9721,466.4702,91398,119492,0.0514,0.2954,0.2999,0,0,0,96,90,6,-60,220377328,4096,0,0,6,2365260,10.0,0.0279,0.2017,0.2036,0.0125,0.2887,0.0094
184,168,366,235.9123,411.0771,60410,105206,0.0642,-0.1161,0.1327,1,0,0,100,77,-6,-10,144606748,4096,0,0,7,2281383,20.7,0.0408,-0.1357,0.1417,0.0227,0.2885,0.0095
185,287,404,336.6247,471.3059,86203,120628,0.1058,-0.1028,0.1475,1,0,0,82,99,-69,52,275785015,4096,0,0,5,2374299,9.6,0.0628,-0.1223,0.1375,0.0974,0.2886,0.0231
186,224,407,273.1605,454.6600,69938,116416,0.0348,0.0900,0.0965,1,0,0,81,80,50,-64,276518471,4096,0,0,6,2347248,15.6,0.0074,0.0900,0.0903,0.0524,0.2884,0.0117
187,255,367,320.7126,426.4216,82115,109147,0.0491,-0.0662,0.0824,1,0,0,98,91,-61,91,499299260,4096,0,0,6,2377410,9.2,0.0140,-0.0935,0.0946,0.0466,0.2883,0.0295
188,386,355,454.0701,411.5984,116240,105439,-0.0076,0.2727,0.2728,0,0,0,100,89,16,-33,87505087,4096,0,0,4,2389319,0.9,-0.0076,0.2063,0.2064,0.0599,0.2888,0.0093
189,301,389,379.5029,444.7304,97166,113870,0.0518,0.0743,0.0906,1,0,0,111,88,-114,-50,253418496,4096,0,0,4,2368262,6.7,0.0088,0.0314,0.0326,0.0241,0.2885,0.0269
190,229,371,311.3896,440.0180,79720,112656,0.0167,0.0445,0.0476,1,0,0,114,101,104,16,246626048,4096,0,0,5,2375298,7.7,-0.0224,0.0289,0.0366,0.0258,0.2885,0.0236
191,33,394,102.2750,441.9046,26207,113116,0.0961,-0.0452,0.1062,1,0,0,101,80,95,-36,318433614,4089,7,7,7,2304691,29.8,0.0726,-0.0764,0.1054,0.0197,0.2882,0.0119
192,211,422,256.7516,475.5590,65746,121717,0.0687,-0.1020,0.1229,1,0,0,78,85,-46,117,383285696,4096,0,0,4,2317162,15.9,0.0335,-0.1215,0.1260,0.0317,0.2884,0.0155
193,341,380,424.6792,463.4931,108743,118712,0.0981,0.2256,0.2460,1,0,0,116,116,-57,-72,191459676,4096,0,0,5,2384544,1.3,0.0708,0.2256,0.2365,0.0566,0.2884,0.0094
194,132,343,190.6007,408.3282,48806,104520,0.0478,-0.0470,0.0670,1,0,0,91,97,-90,72,337945754,4095,1,1,7,2353642,20.5,0.0165,-0.0743,0.0761,0.0315,0.2881,0.0248
195,142,399,192.2624,477.5690,49217,122256,-0.0085,-0.0065,0.0107,1,0,0,82,111,65,-112,391685151,4096,0,0,5,2356958,22.2,-0.0281,-0.0260,0.0382,0.0509,0.2888,0.0246
196,88,399,153.3205,466.5223,39256,119429,0.0232,-0.0027,0.0234,1,0,0,97,100,88,-123,282635607,4096,0,0,5,2316908,22.7,-0.0198,-0.0066,0.0208,0.0396,0.2881,0.0147
197,269,403,329.2058,465.5738,84278,119242,0.0051,0.2153,0.2154,1,0,0,92,95,54,-54,184567655,4096,0,0,5,2363589,10.3,-0.0300,0.1684,0.1711,0.0333,0.2883,0.0254
198,90,369,148.6102,433.2248,38059,110905,0.0578,-0.0021,0.0579,1,0,0,91,96,-85,57,237184743,4096,0,0,6,2341072,24.8,0.0148,-0.0138,0.0203,0.0481,0.2881,0.0241
199,309,408,355.9669,459.0980,91137,117485,0.0370,-0.1722,0.1761,1,0,0,79,83,1,-19,60407808,4096,0,0,3,2364531,3.9,0.0097,-0.1722,0.1725,0.0193,0.2887,0.0118
200,46,406,111.4615,484.5671,28573,124085,0.1518,0.1400,0.2065,1,0,0,98,111,-99,-75,330528828,4096,0,0,3,2321299,27.2,0.1284,0.1321,0.1842,0.0165,0.2881,0.0199
