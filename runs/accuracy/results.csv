scene,seed,speed_mps,heading_deg,window_x,window_y,true_x,true_y,fix_x,fix_y,error_x,error_y,error,passed,reason,flags,u0,v0,delta_u,delta_v,score,valid_cells,empty_template_cells,shadowed_template_cells,template_rocks,returns,view_deg,exact_error_x,exact_error_y,exact_error,filled_error,cell_spread_x,cell_spread_y
0,43423,11.256,251.03,258,343,319.0379,414.9299,81672,106227,-0.0066,0.0194,0.0204,1,0,0,93,104,8,-13,39450736,4096,0,0,3,2035902,9.9,-0.0027,0.0194,0.0195,0.0195,0.2885,0.2883
1,498507,68.744,302.02,96,379,162.7723,461.7621,41677,118223,0.0285,0.0465,0.0546,1,0,0,99,115,-51,-49,80390471,4096,0,0,6,1966267,25.8,0.0324,0.0504,0.0599,0.0621,0.2881,0.2883
2,300034,38.593,185.21,124,371,172.7735,421.8398,44240,108002,0.0390,0.0430,0.0580,1,0,0,81,83,-48,-30,78712048,4096,0,0,4,1981199,22.4,0.0312,0.0313,0.0442,0.0442,0.2876,0.2877
3,682879,4.422,33.54,116,366,177.7086,418.8289,45517,107229,0.0922,0.0344,0.0984,1,0,0,94,85,-51,-35,186862332,4096,0,0,7,1977389,23.7,0.0922,0.0305,0.0971,0.0591,0.2873,0.2878
4,1007442,36.583,28.37,339,378,393.2011,428.6139,100653,109737,-0.0253,0.0463,0.0528,1,0,0,86,83,45,-87,200103239,4096,0,0,5,2069709,1.2,-0.0292,0.0502,0.0581,0.0615,0.2885,0.2868
5,144754,59.497,163.32,181,361,252.3884,436.4584,64605,111730,-0.0251,-0.0131,0.0283,1,0,0,103,107,93,114,453016316,4096,0,0,7,2004262,19.3,-0.0251,-0.0091,0.0267,0.0304,0.2878,0.2880
6,1038775,28.543,124.53,368,415,426.2227,461.3275,109098,118093,-0.0586,-0.0267,0.0644,1,0,0,90,78,42,77,207559383,4096,0,0,6,2056385,3.3,-0.0469,-0.0306,0.0560,0.0583,0.2879,0.2881
7,158134,54.673,4.55,300,367,380.7072,434.6898,97487,111309,0.1014,0.1110,0.1503,1,0,0,113,100,-49,-51,266581276,4096,0,0,5,2057791,1.9,0.1092,0.1110,0.1557,0.1530,0.2883,0.2882
8,123993,58.693,109.08,228,391,306.6866,447.6694,78522,114607,0.0400,0.0142,0.0424,1,0,0,111,89,-70,-81,329537751,4096,0,0,7,2017480,14.8,0.0400,0.0220,0.0456,0.0358,0.2876,0.2881
9,824027,55.477,291.74,133,380,194.5859,454.1295,49845,116260,0.1211,0.0111,0.1216,1,0,0,94,106,-75,36,160479088,4096,0,0,4,1960902,24.6,0.1133,0.0072,0.1135,0.0321,0.2881,0.2882
10,381196,19.296,178.67,282,374,354.7666,428.4985,90831,109688,0.0420,-0.0298,0.0515,1,0,0,105,86,-49,120,293739520,4096,0,0,6,2045541,6.8,0.0459,-0.0337,0.0569,0.0547,0.2882,0.2880
11,60520,12.462,200.22,329,423,390.7114,489.4447,100048,125294,0.1011,-0.0150,0.1022,1,0,0,94,98,-48,110,189823932,4096,0,0,5,2072892,2.5,0.0933,-0.0033,0.0933,0.0894,0.2884,0.2883
12,184908,17.688,81.93,125,370,196.3816,432.8816,50277,110830,0.0130,0.0481,0.0498,1,0,0,103,95,101,-18,193639607,4096,0,0,6,1972128,21.8,0.0130,0.0520,0.0536,0.0547,0.2883,0.2884
13,808751,28.141,324.87,0,415,64.1928,471.7283,16441,120769,0.0298,0.0256,0.0393,1,0,0,96,89,57,-63,154344631,4096,0,0,5,1958041,28.9,0.0298,0.0256,0.0393,0.0308,0.2882,0.2879
14,912893,13.266,192.75,335,426,386.6459,480.6982,98991,123066,0.0377,0.0283,0.0472,1,0,0,84,87,-81,-70,229680896,4096,0,0,5,2065213,2.4,0.0377,0.0361,0.0522,0.0467,0.2883,0.2880
15,686711,63.518,355.04,362,391,409.1356,442.0523,104733,113157,-0.0223,-0.0327,0.0396,1,0,0,79,83,29,5,50636471,4096,0,0,4,2069686,1.6,-0.0184,-0.0327,0.0376,0.0396,0.2882,0.2863
16,262659,25.729,214.88,275,433,321.4374,484.1435,82286,123938,-0.0077,-0.0106,0.0132,1,0,0,78,83,110,34,329661808,4096,0,0,7,2020636,14.0,-0.0038,-0.0067,0.0078,0.0135,0.2881,0.2880
17,81860,57.487,212.29,375,422,433.8402,466.9720,111070,119548,0.0270,0.0124,0.0297,1,0,0,91,77,-34,-4,71288316,4096,0,0,7,2072628,3.0,0.0309,0.0124,0.0333,0.0333,0.2879,0.2880
18,290115,30.955,126.08,98,426,175.1502,470.7703,44857,120518,0.0724,0.0032,0.0725,1,0,0,109,77,57,-58,243442780,4096,0,0,6,1971636,26.9,0.0724,-0.0086,0.0729,0.0142,0.2875,0.2881
19,950322,11.658,170.41,253,420,331.5983,474.2431,84907,121401,0.0696,-0.0204,0.0726,1,0,0,111,86,-85,57,243986255,4096,0,0,4,2042619,10.7,0.0618,-0.0243,0.0664,0.0609,0.2882,0.2883
20,864869,19.698,242.42,101,403,167.5836,475.7949,42919,121808,0.0688,0.0176,0.0710,1,0,0,99,105,-89,-48,312180519,4096,0,0,7,1979228,23.0,0.0609,0.0215,0.0646,0.0335,0.2881,0.2881
21,642888,47.035,333.06,97,367,164.3784,428.9654,42086,109810,0.0200,-0.0201,0.0284,1,0,0,99,94,102,-14,361899356,4096,0,0,6,1978072,23.6,0.0122,-0.0201,0.0235,0.0250,0.2882,0.2883
22,646685,22.915,160.73,289,352,369.9635,419.8073,94714,107477,0.0131,0.0247,0.0279,1,0,0,113,100,-6,-43,77994255,4096,0,0,4,2050556,6.9,0.0091,0.0247,0.0263,0.0300,0.2883,0.2883
23,168942,57.889,229.05,130,431,198.2364,479.1086,50744,122646,-0.0177,-0.0227,0.0287,1,0,0,100,80,56,22,151544399,4096,0,0,7,1962078,21.6,-0.0177,-0.0188,0.0258,0.0277,0.2879,0.2885
24,593731,24.925,110.17,152,378,202.9313,449.7084,51958,115138,0.0297,0.0494,0.0576,1,0,0,83,104,-10,-62,107505372,4096,0,0,6,1970809,24.1,0.0375,0.0494,0.0620,0.0381,0.2879,0.2884
25,868684,21.709,97.12,117,332,184.9151,410.6764,47353,105140,0.0575,0.0268,0.0634,1,0,0,100,111,-7,-76,266282239,4096,0,0,9,1961261,24.2,0.0497,0.0228,0.0547,0.0153,0.2881,0.2883
26,6586,67.538,296.19,276,361,336.1545,428.2074,86056,109616,0.0017,-0.0199,0.0200,1,0,0,92,99,40,48,119345088,4096,0,0,9,2043930,10.9,-0.0100,-0.0199,0.0223,0.0212,0.2860,0.2877
27,222815,34.573,2.54,43,385,91.5500,429.8473,23450,110053,0.0515,0.0472,0.0699,1,0,0,81,77,-102,-27,209844871,4096,0,0,5,1962239,29.9,0.0359,0.0394,0.0533,0.0458,0.2883,0.2881
28,637219,51.457,245.79,156,432,237.0280,489.3218,60677,125259,-0.0085,-0.0289,0.0301,1,0,0,113,89,5,75,128088311,4096,0,0,6,2003680,16.1,-0.0045,-0.0289,0.0292,0.0320,0.2883,0.2883
29,189923,56.281,84.41,324,381,388.9748,432.2925,99578,110661,0.0018,-0.0229,0.0230,1,0,0,97,83,-6,69,116916976,4096,0,0,6,2054725,1.7,0.0057,-0.0268,0.0274,0.0313,0.2881,0.2905
30,507253,77.186,260.45,86,428,135.7701,498.8507,34771,127713,0.0541,0.0282,0.0610,1,0,0,82,103,-45,-31,82448871,4096,0,0,4,1970901,26.7,0.0502,0.0321,0.0596,0.0477,0.2882,0.2881
31,253744,53.065,336.71,357,390,415.1835,461.5002,106254,118160,-0.1288,0.0623,0.1431,1,0,0,90,104,14,-112,328178396,4096,0,0,5,2041696,4.3,-0.1327,0.0623,0.1466,0.1538,0.2882,0.2886
32,795802,6.834,324.63,227,411,279.6127,472.4478,71584,120934,0.0123,-0.0494,0.0509,1,0,0,85,93,-96,102,407190359,4096,0,0,6,2006397,17.3,0.0123,-0.0416,0.0434,0.0434,0.2875,0.2878
33,876143,1.206,43.61,364,399,435.4338,471.6390,111470,120750,-0.0041,0.0407,0.0409,1,0,0,103,105,110,-82,357107719,4096,0,0,6,2069755,2.9,0.0037,0.0329,0.0331,0.0368,0.2871,0.2881
34,477477,7.236,89.83,100,395,151.5299,443.9687,38804,113656,0.0482,0.0001,0.0482,1,0,0,84,81,-108,-8,203318256,4096,0,0,5,1974590,22.9,0.0560,-0.0077,0.0565,0.0289,0.2874,0.2883
35,627790,34.975,213.19,392,350,446.6197,432.9109,114344,110830,0.0365,0.0188,0.0411,1,0,0,87,115,-88,-18,158530940,4096,0,0,3,2062693,1.0,0.0287,0.0188,0.0343,0.0376,0.2871,0.2883
36,406776,65.126,30.02,344,428,407.3340,479.5650,104264,122777,-0.0527,0.0327,0.0620,1,0,0,95,84,72,-103,408619968,4096,0,0,5,2059163,6.0,-0.0527,0.0327,0.0620,0.0688,0.2877,0.2883
37,296974,53.467,229.75,149,432,230.1154,482.6695,58925,123561,0.0604,-0.0094,0.0611,1,0,0,113,83,45,-87,461215927,4096,0,0,5,2014858,19.8,0.0643,-0.0054,0.0645,0.0195,0.2883,0.2882
38,222786,74.372,164.82,219,412,279.1293,480.7226,71454,123071,-0.0121,0.0235,0.0264,1,0,0,92,101,30,-65,185496543,4096,0,0,6,2011263,16.2,-0.0121,0.0235,0.0264,0.0363,0.2882,0.2876
39,862751,56.683,42.56,125,348,204.7019,414.2404,52418,106033,0.0559,-0.0490,0.0744,1,0,0,112,98,-62,49,188313727,4096,0,0,7,1961379,23.6,0.0481,-0.0529,0.0715,0.0497,0.2879,0.2880
40,981533,42.613,47.69,365,400,428.0467,461.3577,109583,118105,0.0119,-0.0100,0.0156,1,0,0,95,93,15,89,188285424,4096,0,0,5,2062512,2.7,0.0080,-0.0178,0.0196,0.0215,0.2880,0.2883
41,1016675,54.271,118.05,370,413,420.8171,460.5250,107745,117892,0.0618,-0.0094,0.0625,1,0,0,83,80,-31,-124,280334903,4096,0,0,5,2055887,3.6,0.0540,-0.0055,0.0543,0.0504,0.2873,0.2872
42,354457,24.523,184.19,80,416,131.9147,488.0035,33787,124936,0.0658,0.0278,0.0714,1,0,0,84,104,-5,8,36438167,4096,0,0,3,1995438,24.9,0.0619,0.0200,0.0650,0.0333,0.2877,0.2878
43,465951,43.015,134.19,328,352,383.1777,425.4705,98088,108923,-0.0214,0.0100,0.0236,1,0,0,87,105,40,123,296553975,4096,0,0,6,2070856,3.8,-0.0175,0.0100,0.0202,0.0223,0.2869,0.2883
44,933828,42.211,234.34,88,400,141.1999,455.1142,36143,116508,-0.0163,-0.0048,0.0171,1,0,0,85,87,47,28,94680188,4096,0,0,5,1989696,24.7,-0.0085,-0.0009,0.0086,0.0164,0.2882,0.2883
45,722343,0.804,213.28,171,387,223.4483,453.4514,57211,116076,0.0322,-0.0295,0.0437,1,0,0,84,98,123,108,794193856,4096,0,0,7,1980516,21.7,0.0283,-0.0334,0.0438,0.0426,0.2867,0.2871
46,137035,69.146,223.45,317,422,399.7023,474.1995,102329,121390,0.0204,-0.0198,0.0284,1,0,0,115,84,-71,46,166603708,4096,0,0,7,2067162,4.0,0.0243,-0.0198,0.0314,0.0314,0.2875,0.2879
47,299573,71.156,78.93,333,349,387.7695,426.1948,99279,109103,0.0391,-0.0112,0.0407,1,0,0,87,109,-49,47,82656487,4096,0,0,4,2046952,5.6,0.0391,-0.0151,0.0419,0.0347,0.2887,0.2887
48,309940,41.809,120.38,51,351,117.2566,427.8749,30019,109538,0.0051,0.0079,0.0094,1,0,0,98,109,67,-30,199172096,4096,0,0,6,1991724,28.7,0.0012,0.0079,0.0080,0.0273,0.2867,0.2879
49,410045,78.794,26.73,32,393,88.0376,471.0140,22543,120579,0.0210,-0.0023,0.0211,1,0,0,88,110,15,3,59559408,4096,0,0,8,1899592,27.2,0.0210,-0.0062,0.0219,0.0029,0.2879,0.2881
50,592925,73.970,319.30,364,377,417.9868,442.7655,107003,113360,-0.0063,0.0470,0.0474,1,0,0,86,98,-5,-48,106221596,4096,0,0,9,2073430,1.2,-0.0024,0.0392,0.0393,0.0393,0.2885,0.2884
51,501593,48.241,343.37,355,340,413.9773,416.0091,105980,106496,0.0070,-0.0091,0.0115,1,0,0,91,108,-4,0,50755324,4096,0,0,7,2064160,4.4,0.0031,-0.0052,0.0061,0.0061,0.2885,0.2881
52,964411,16.080,21.16,269,351,338.0325,414.5507,86543,106133,0.0260,0.0314,0.0408,1,0,0,101,96,15,-107,186047487,4096,0,0,7,2048481,10.1,0.0182,0.0353,0.0397,0.0381,0.2883,0.2873
53,541013,27.739,8.06,350,359,412.3971,427.4193,105566,109409,-0.0299,-0.0404,0.0503,1,0,0,94,100,94,97,423938367,4096,0,0,9,2075989,3.7,-0.0260,-0.0482,0.0548,0.0557,0.2884,0.2880
54,81252,45.025,111.63,308,382,361.4093,443.2145,92515,113461,-0.0226,-0.0075,0.0238,1,0,0,85,93,99,53,230283031,4096,0,0,5,2039139,11.1,-0.0147,-0.0036,0.0152,0.0228,0.2879,0.2881
55,496406,24.121,288.76,49,422,116.6994,476.2547,29899,121905,0.0936,-0.0633,0.1130,1,0,0,100,86,-53,49,148071103,4096,0,0,4,1969294,25.9,0.1053,-0.0633,0.1229,0.0845,0.2865,0.2875
56,306874,53.869,93.58,223,363,287.2518,430.9297,73538,110302,0.0060,-0.0626,0.0628,1,0,0,96,100,66,-34,138512444,4096,0,0,5,2015886,14.5,0.0021,-0.0586,0.0587,0.0587,0.2880,0.2892
57,909969,49.045,158.36,331,396,411.7194,469.1869,105413,120106,0.0502,-0.0228,0.0551,1,0,0,113,105,-59,42,102256327,4096,0,0,6,2054113,7.5,0.0502,-0.0228,0.0551,0.0551,0.2880,0.2884
58,170358,60.704,119.60,245,353,296.5999,414.0310,75938,105993,0.0329,0.0041,0.0332,1,0,0,84,93,-94,9,200805607,4096,0,0,4,1978285,15.2,0.0251,0.0041,0.0254,0.0254,0.2879,0.2880
59,129341,50.653,325.19,301,400,375.6967,482.6534,96191,123568,0.0494,0.0341,0.0601,1,0,0,107,115,-65,-80,251052759,4096,0,0,5,2067527,4.5,0.0455,0.0341,0.0569,0.0538,0.2884,0.2883
60,153551,32.161,331.72,68,357,130.9850,417.4839,33543,106865,0.0424,-0.0425,0.0600,1,0,0,95,92,7,113,298083679,4096,0,0,6,1971755,26.8,0.0346,-0.0425,0.0548,0.0355,0.2878,0.2883
61,577938,33.367,250.56,227,397,285.3921,471.5864,73048,120733,-0.0484,0.0269,0.0553,1,0,0,90,107,88,-99,282503104,4096,0,0,5,2025840,12.7,-0.0445,0.0269,0.0520,0.0535,0.2878,0.2873
62,571090,52.663,345.83,136,373,183.9508,445.2506,47093,113976,0.0062,-0.0319,0.0325,1,0,0,80,104,-11,56,82741488,4096,0,0,5,2002084,20.6,-0.0016,-0.0397,0.0397,0.0401,0.2881,0.2886
63,259568,8.442,17.11,122,391,200.7809,446.0134,51414,114180,0.0550,0.0023,0.0551,1,0,0,111,87,-42,4,101810007,4096,0,0,5,1982821,19.2,0.0550,0.0062,0.0554,0.0332,0.2879,0.2862
64,893038,64.322,61.03,211,363,257.7829,441.1231,66007,112921,0.0569,-0.0254,0.0623,1,0,0,79,110,-41,25,70944095,4096,0,0,4,2002851,18.8,0.0647,-0.0254,0.0695,0.0465,0.2884,0.2887
65,869215,70.754,354.93,273,425,345.1170,474.0971,88348,121362,-0.0076,-0.0268,0.0279,1,0,0,104,81,28,18,60448839,4096,0,0,6,2042183,8.4,-0.0076,-0.0268,0.0279,0.0382,0.2880,0.2882
66,1007104,6.432,128.30,47,373,100.7299,451.4861,25801,115582,0.0552,0.0061,0.0556,1,0,0,86,110,-55,126,347637696,4094,2,2,7,1986295,28.0,0.0552,-0.0017,0.0552,0.0319,0.2879,0.2878
67,1028338,1.608,57.97,43,408,108.5517,459.4196,27803,117606,0.0538,-0.0212,0.0578,1,0,0,98,83,-101,102,507539292,4096,0,0,7,1946653,29.9,0.0538,-0.0172,0.0565,0.0099,0.2881,0.2873
68,51800,47.437,264.18,325,396,385.8164,458.4976,98777,117370,0.0313,-0.0211,0.0377,1,0,0,93,94,-39,122,325072604,4096,0,0,3,2049933,8.8,0.0313,-0.0132,0.0340,0.0253,0.2883,0.2881
69,96774,12.864,55.17,322,398,382.7774,455.4208,97996,116582,0.0195,-0.0223,0.0297,1,0,0,93,89,-52,102,368012063,4096,0,0,7,2058609,2.3,0.0195,-0.0223,0.0297,0.0298,0.2885,0.2883
70,256159,57.085,319.54,73,389,138.7865,450.7008,35549,115390,0.0767,0.0414,0.0872,1,0,0,98,94,-35,-66,154276080,4096,0,0,7,1988225,24.0,0.0806,0.0336,0.0874,0.0560,0.2881,0.2883
71,7637,44.221,114.95,335,394,409.0999,470.9839,104728,120572,-0.0061,0.0005,0.0061,1,0,0,106,109,24,-4,54414320,4096,0,0,6,2058766,2.0,-0.0100,-0.0073,0.0124,0.0070,0.2874,0.2866
72,29564,73.568,106.76,267,413,341.8809,476.2205,87531,121900,0.0370,-0.0486,0.0611,1,0,0,107,95,-21,44,99542556,4096,0,0,5,2026521,12.2,0.0370,-0.0486,0.0611,0.0471,0.2884,0.2881
73,722538,0.000,266.61,202,385,263.8995,469.1394,67569,120092,0.0419,-0.0301,0.0516,1,0,0,94,116,-15,28,75671559,4096,0,0,6,2013836,16.2,0.0419,-0.0301,0.0516,0.0371,0.2867,0.2864
74,230669,9.246,123.11,298,361,365.7111,429.3922,93624,109931,0.0077,0.0258,0.0269,1,0,0,100,100,-72,107,465739712,4096,0,0,7,2065833,5.0,0.0077,0.0062,0.0099,0.0099,0.2876,0.2865
75,643032,72.362,266.16,283,394,355.8761,437.8970,91112,112111,0.0302,0.0366,0.0474,1,0,0,105,76,-24,-17,81731631,4096,0,0,5,2053422,5.3,0.0224,0.0366,0.0429,0.0429,0.2883,0.2882
76,128632,17.286,266.36,253,398,307.5975,472.0945,78754,120852,0.0353,-0.0164,0.0389,1,0,0,87,106,-94,20,171793311,4096,0,0,6,2039643,10.2,0.0392,-0.0086,0.0401,0.0363,0.2879,0.2876
77,519515,32.965,96.51,328,385,408.9515,468.3538,104696,119893,0.0173,-0.0218,0.0278,1,0,0,113,115,-8,85,183573436,4096,0,0,5,2060633,7.2,0.0134,-0.0218,0.0256,0.0225,0.2887,0.2886
78,357815,65.528,176.23,183,334,234.8477,412.4699,60135,105587,0.0546,-0.0207,0.0584,1,0,0,84,110,-25,115,274275184,4096,0,0,3,1975840,22.6,0.0507,-0.0168,0.0534,0.0234,0.2880,0.2884
79,1038898,60.302,8.23,283,384,346.7968,462.2410,88783,118328,0.0118,-0.0222,0.0252,1,0,0,96,110,-49,56,176905052,4096,0,0,5,2042819,11.2,0.0118,-0.0183,0.0218,0.0164,0.2881,0.2881
80,78298,31.759,294.46,240,356,318.1623,435.0972,81446,111381,-0.0139,-0.0152,0.0206,1,0,0,110,111,38,21,70419247,4096,0,0,5,2032568,12.1,-0.0217,-0.0230,0.0317,0.0346,0.2869,0.2872
81,813446,41.005,4.34,125,354,203.5274,417.5509,52103,106890,-0.0001,-0.0118,0.0118,1,0,0,111,96,-121,-118,508326847,4096,0,0,5,2004856,19.4,0.0038,-0.0157,0.0162,0.0664,0.2883,0.2880
82,52059,39.397,291.42,387,400,439.6707,451.8855,112561,115690,0.0207,0.0286,0.0353,1,0,0,85,84,-79,-22,220047135,4096,0,0,7,2074911,3.6,0.0246,0.0208,0.0322,0.0348,0.2875,0.2871
83,341359,10.452,8.54,193,379,259.4500,459.4395,66395,117637,-0.0945,0.0800,0.1239,1,0,0,98,113,91,-123,701973255,4096,0,0,5,2059978,15.4,0.0695,-0.1192,0.1380,0.1190,0.2881,0.2874
84,936263,18.090,330.13,207,415,252.4536,483.7956,64644,123860,0.0621,0.0326,0.0701,1,0,0,78,101,-124,-44,475573756,4096,0,0,6,1993891,18.2,0.0542,0.0287,0.0613,0.0276,0.2881,0.2885
85,562930,23.719,10.65,58,432,133.3391,487.6292,34141,124834,0.0241,0.0036,0.0244,1,0,0,107,88,93,-94,433630192,4096,0,0,7,1966807,26.4,0.0281,-0.0003,0.0281,0.0243,0.2880,0.2880
86,670433,44.623,95.26,64,369,130.3631,432.0406,33380,110599,0.0275,-0.0132,0.0305,1,0,0,98,95,100,7,239077628,4096,0,0,8,1962388,28.0,0.0314,-0.0132,0.0341,0.0277,0.2879,0.2882
87,468072,27.337,311.56,90,421,137.0675,484.0310,35093,123907,0.0145,-0.0193,0.0242,1,0,0,79,95,21,3,63796976,4096,0,0,7,1961617,26.6,0.0184,-0.0154,0.0240,0.0149,0.2880,0.2878
88,250507,36.985,28.71,406,393,449.6948,448.0283,115132,114698,0.0396,0.0107,0.0410,1,0,0,76,87,-68,10,175147612,4096,0,0,6,2066343,0.2,0.0396,0.0107,0.0410,0.0440,0.2882,0.2879
89,778041,3.216,230.13,139,401,189.9409,459.6479,48638,117679,0.0513,0.0357,0.0625,1,0,0,83,91,-2,-81,185874524,4096,0,0,6,1973458,20.2,0.0513,0.0357,0.0625,0.0423,0.2872,0.2864
90,397898,35.779,146.77,160,403,209.4709,464.5640,53629,118934,0.0174,0.0219,0.0280,1,0,0,81,94,125,-106,477698503,4096,0,0,6,2002398,20.6,0.0213,0.0259,0.0335,0.0448,0.2879,0.2885
91,929603,65.930,139.83,367,329,425.4136,406.9943,108907,104190,0.0044,-0.0021,0.0049,1,0,0,90,110,107,-2,301992423,4096,0,0,7,2061026,4.7,0.0083,0.0018,0.0085,0.0040,0.2880,0.2885
92,564792,79.196,339.96,269,438,339.4357,493.1254,86893,126237,-0.0099,-0.0121,0.0156,1,0,0,102,87,109,29,219914608,4096,0,0,6,2054641,5.8,-0.0060,-0.0121,0.0135,0.0156,0.2882,0.2876
93,227621,2.010,332.12,53,395,129.3731,469.5120,33113,120199,-0.0255,0.0154,0.0297,1,0,0,108,107,89,-121,176008988,4096,0,0,5,1975214,26.1,-0.0215,0.0193,0.0289,0.0182,0.2860,0.2863
94,762239,5.226,136.79,147,388,226.1174,447.7357,57885,114624,-0.0041,0.0143,0.0149,1,0,0,111,92,29,-64,111460800,4096,0,0,4,2009969,17.2,-0.0002,0.0104,0.0104,0.0149,0.2878,0.2869
95,922460,72.764,326.21,148,397,197.7954,454.0917,50643,116243,0.0288,-0.0175,0.0337,1,0,0,82,89,-45,19,63157951,4096,0,0,4,1980651,20.9,0.0366,-0.0136,0.0390,0.0405,0.2881,0.2882
96,973813,64.724,183.27,284,398,338.6791,469.4690,86707,120183,0.0201,-0.0041,0.0205,1,0,0,87,103,-77,119,532462172,4096,0,0,6,2035107,8.0,0.0162,-0.0041,0.0167,0.0093,0.2885,0.2875
97,431859,78.392,197.28,64,389,114.3402,436.6859,29272,111791,0.0036,-0.0023,0.0043,1,0,0,82,80,88,-81,389129471,4096,0,0,7,1922086,28.4,0.0075,0.0133,0.0153,0.0430,0.2874,0.2873
98,598972,75.176,313.25,337,405,395.0309,458.3640,101129,117329,0.0043,-0.0475,0.0477,1,0,0,90,85,9,81,202286076,4096,0,0,6,2059458,0.4,0.0082,-0.0436,0.0444,0.0482,0.2884,0.2884
99,211846,6.030,24.67,347,398,409.4749,460.7498,104829,117956,0.0134,0.0159,0.0207,1,0,0,94,95,125,-60,557419708,4096,0,0,6,2086929,3.2,0.0134,0.0198,0.0239,0.0243,0.2881,0.2876
100,241058,15.276,302.43,65,402,126.9585,467.2457,32512,119608,0.0415,-0.0270,0.0495,1,0,0,94,97,0,56,149660096,4096,0,0,5,1960068,27.2,0.0415,-0.0387,0.0567,0.0426,0.2870,0.2878
101,848940,48.643,45.80,60,358,123.7404,432.2604,31690,110650,0.0486,-0.0339,0.0593,1,0,0,96,106,-54,58,205195008,4096,0,0,5,1987421,27.5,0.0486,-0.0222,0.0534,0.0229,0.2881,0.2873
102,911975,80.000,237.34,155,380,233.7038,441.3462,59837,112981,0.0345,-0.0141,0.0373,1,0,0,111,93,-67,85,168503111,4096,0,0,8,1991422,19.0,0.0384,-0.0024,0.0385,0.0385,0.2879,0.2879
103,57687,12.060,109.01,339,401,384.5988,477.1918,98459,122155,0.0067,-0.0238,0.0247,1,0,0,78,108,-101,43,180359847,4096,0,0,5,2064849,7.0,0.0106,-0.0238,0.0261,0.0333,0.2878,0.2864
104,888203,66.332,345.15,144,412,217.5165,464.3953,55687,118885,0.0109,-0.0008,0.0109,1,0,0,106,84,-121,101,363551495,4096,0,0,5,1990093,21.3,0.0148,-0.0047,0.0155,0.0129,0.2883,0.2883
105,909392,47.839,301.96,160,435,204.7152,488.4507,52430,125038,0.0895,-0.0210,0.0920,1,0,0,77,85,-50,110,349568000,4096,0,0,9,1986138,23.4,0.0856,-0.0210,0.0882,0.0452,0.2882,0.2883
106,75077,73.166,344.08,61,362,114.9240,439.7310,29438,112583,0.0682,0.0463,0.0824,1,0,0,86,110,-2,-57,169867383,4096,0,0,7,1938895,29.7,0.0604,0.0541,0.0811,0.0511,0.2875,0.2880
107,84670,61.106,185.92,417,370,463.5045,439.1454,118667,112417,0.0385,-0.0165,0.0418,1,0,0,79,101,-117,33,212970432,4096,0,0,6,2068679,1.5,0.0268,-0.0204,0.0336,0.0336,0.2884,0.2882
108,850600,71.960,175.70,137,372,212.9276,455.5085,54518,116606,0.0334,-0.0163,0.0371,1,0,0,108,115,-10,126,257637487,4096,0,0,5,1969951,24.0,0.0295,-0.0163,0.0337,0.0183,0.2882,0.2883
109,903944,59.899,85.68,282,364,330.0533,427.8971,84492,109549,-0.0064,0.0287,0.0294,1,0,0,80,96,12,-19,54423280,4096,0,0,6,2061336,7.4,0.0014,0.0248,0.0248,0.0253,0.2883,0.2910
110,616325,37.387,346.59,202,404,279.7069,472.9740,71617,121083,0.0470,0.0064,0.0474,1,0,0,110,101,-63,-5,95711951,4096,0,0,5,2012269,17.7,0.0509,0.0025,0.0510,0.0320,0.2878,0.2883
111,565889,67.136,167.01,242,355,313.4092,420.2442,80222,107578,-0.0420,-0.0177,0.0456,1,0,0,103,97,94,58,217135088,4096,0,0,4,2023617,12.6,-0.0420,-0.0138,0.0442,0.0394,0.2882,0.2882
112,443654,2.814,355.90,186,375,270.0769,438.4946,69133,112254,-0.0261,-0.0024,0.0262,1,0,0,116,95,13,126,223624432,4096,0,0,6,2014204,13.7,-0.0300,-0.0063,0.0306,0.0457,0.2886,0.2866
113,472471,43.417,335.47,207,428,260.0877,485.2887,66582,124228,-0.0018,-0.0231,0.0232,1,0,0,85,89,22,68,107992732,4096,0,0,5,2021089,14.2,-0.0018,-0.0231,0.0232,0.0250,0.2884,0.2877
114,695305,16.884,278.18,71,354,139.7884,424.2020,35803,108584,0.0671,-0.0458,0.0812,1,0,0,101,102,-37,40,116312076,4095,1,1,8,1958933,26.4,0.0710,-0.0419,0.0824,0.0633,0.2861,0.2877
115,558611,30.151,171.62,84,426,139.6518,481.7585,35773,123342,0.0865,0.0462,0.0980,1,0,0,88,88,-67,-50,210405167,4096,0,0,7,1918561,28.8,0.0865,0.0462,0.0980,0.0580,0.2871,0.2880
116,796255,4.020,174.43,386,394,441.9479,472.1659,113143,120870,0.0170,-0.0174,0.0243,1,0,0,88,110,-9,38,69330599,4096,0,0,6,2066274,0.3,0.0170,-0.0213,0.0273,0.0250,0.2877,0.2865
117,868493,26.533,67.16,151,372,200.9112,437.1861,51446,111910,0.0497,-0.0377,0.0624,1,0,0,82,97,-10,38,94902768,4096,0,0,4,1966637,24.2,0.0458,-0.0221,0.0508,0.0386,0.2871,0.2880
118,624107,34.171,36.51,40,402,100.6515,454.3732,25786,116320,0.0751,0.0018,0.0751,1,0,0,93,84,-70,96,387924856,4093,3,3,6,1941396,28.0,0.0712,-0.0060,0.0714,0.0250,0.2880,0.2874
119,664395,67.940,147.64,90,395,133.7375,442.2982,34257,113222,0.0789,-0.0247,0.0827,1,0,0,76,79,-47,70,162567936,4096,0,0,7,1964836,29.4,0.0750,-0.0286,0.0803,0.0490,0.2879,0.2881
120,452248,30.553,335.85,175,372,257.2846,435.9660,65861,111608,-0.0150,0.0028,0.0153,1,0,0,114,96,69,-8,152493175,4096,0,0,6,2013323,13.6,-0.0189,0.0106,0.0217,0.0324,0.2882,0.2884
121,225323,45.829,301.46,69,368,140.8087,439.0785,36060,112397,0.0507,-0.0277,0.0578,1,0,0,104,103,-36,13,82668188,4096,0,0,7,1975993,23.3,0.0585,-0.0277,0.0647,0.0619,0.2881,0.2884
122,364696,77.588,352.07,100,426,163.3766,473.4164,41811,121183,-0.0524,-0.0453,0.0693,1,0,0,95,79,83,95,169395679,4096,0,0,5,1964456,23.6,-0.0446,-0.0531,0.0694,0.0693,0.2879,0.2882
123,938984,36.181,246.67,160,372,241.0518,424.5908,61710,108698,0.0029,0.0107,0.0111,1,0,0,113,85,14,-102,211242655,4096,0,0,7,1991483,19.4,0.0029,0.0107,0.0111,0.0221,0.2877,0.2872
124,530252,14.472,358.09,94,360,137.7551,419.1184,35284,107290,0.0730,-0.0168,0.0750,1,0,0,76,91,-44,26,103768412,4096,0,0,4,1984022,23.8,0.0730,-0.0168,0.0750,0.0400,0.2880,0.2879
125,544704,77.990,68.83,162,385,244.0135,439.1848,62467,112419,-0.0018,-0.0480,0.0481,1,0,0,114,86,3,35,68372924,4096,0,0,3,2026470,18.6,0.0021,-0.0441,0.0442,0.0424,0.2882,0.2880
126,973424,52.261,29.97,51,366,132.4166,445.1103,33926,113950,0.1068,0.0069,0.1070,1,0,0,114,111,-122,30,356788116,4095,1,1,5,1954934,26.6,0.1146,0.0069,0.1148,0.0129,0.2879,0.2882
127,199917,49.447,13.91,88,370,141.4533,453.5759,36210,116117,-0.0080,0.0061,0.0101,1,0,0,85,116,114,-107,395456839,4096,0,0,7,1982747,23.6,-0.0041,-0.0056,0.0069,0.0315,0.2878,0.2882
128,108039,22.111,238.58,155,386,209.9507,436.0185,53754,111616,0.0259,-0.0185,0.0319,1,0,0,87,82,-6,0,46163644,4096,0,0,6,2019807,18.4,0.0298,-0.0107,0.0317,0.0070,0.2882,0.2881
129,328286,13.668,210.97,415,349,478.6907,432.3478,122557,110672,0.0476,-0.0353,0.0593,1,0,0,96,115,-67,80,224400623,4096,0,0,5,2061611,0.5,0.0437,-0.0353,0.0562,0.0587,0.2885,0.2883
130,94347,76.784,269.87,263,366,323.1815,447.5948,82744,114593,0.0372,0.0341,0.0505,1,0,0,92,114,56,-95,135490160,4096,0,0,3,2048435,8.4,0.0333,0.0458,0.0567,0.0567,0.2880,0.2884
131,241606,25.327,184.21,260,379,339.7206,425.4217,86979,108912,0.0411,0.0158,0.0440,1,0,0,112,78,-61,112,395245552,4096,0,0,7,2031847,12.2,0.0411,0.0080,0.0419,0.0296,0.2880,0.2880
132,978956,76.382,61.27,285,434,359.3106,478.5855,91958,122531,-0.0997,0.0512,0.1120,1,0,0,106,77,54,-93,168804336,4096,0,0,5,2013550,10.6,-0.0997,0.0551,0.1139,0.1168,0.2879,0.2910
133,521488,41.407,145.99,228,425,281.0909,478.5345,71966,122514,0.0263,0.0358,0.0445,1,0,0,85,86,30,-110,428112896,4096,0,0,9,2012576,16.6,0.0224,0.0358,0.0423,0.0369,0.2877,0.2883
134,605955,38.995,150.13,369,411,431.0515,478.8258,110349,122587,-0.0007,0.0297,0.0297,1,0,0,94,100,13,-37,43628540,4096,0,0,5,2068601,1.6,-0.0046,0.0258,0.0262,0.0347,0.2878,0.2883
135,331864,10.854,215.71,346,392,417.5755,469.2889,106899,120131,-0.0013,-0.0272,0.0273,1,0,0,104,109,-109,67,248041340,4096,0,0,6,2070991,1.0,-0.0052,-0.0311,0.0316,0.0277,0.2883,0.2879
136,835264,75.980,20.17,342,386,404.9291,438.4346,103646,112242,-0.0620,0.0107,0.0629,1,0,0,95,84,-34,114,288517056,4096,0,0,4,2060993,6.2,-0.0659,0.0107,0.0667,0.0629,0.2883,0.2885
137,564135,68.342,228.85,18,394,99.8648,445.6981,25587,114116,0.0845,0.0676,0.1082,1,0,0,114,84,-13,-60,133531680,4094,2,2,7,1952246,29.0,0.0845,0.0637,0.1058,0.0633,0.2878,0.2882
138,167043,10.050,163.23,111,422,186.6960,481.7100,47811,123330,0.0658,0.0478,0.0813,1,0,0,108,92,-61,-62,208591808,4096,0,0,7,1980748,21.1,0.0619,0.0478,0.0782,0.0558,0.2880,0.2881
139,186230,69.548,73.67,67,405,119.6230,461.6938,30635,118202,0.0450,0.0327,0.0557,1,0,0,85,89,-85,-70,234344828,4096,0,0,5,2002547,27.1,0.0450,0.0249,0.0515,0.0385,0.2879,0.2890
140,397516,5.628,41.41,305,374,355.1727,457.3834,90922,117088,-0.0087,-0.0084,0.0121,1,0,0,82,115,42,96,211965751,4096,0,0,5,2058550,8.8,-0.0048,-0.0123,0.0132,0.0184,0.2882,0.2885
141,1047979,32.563,209.33,71,378,141.5929,430.1607,36267,110122,0.0750,0.0033,0.0751,1,0,0,103,84,-85,42,171894896,4096,0,0,5,1967564,26.9,0.0750,-0.0045,0.0752,0.0394,0.2877,0.2878
142,350741,18.492,145.20,386,409,447.6340,467.7453,114600,119746,0.0222,0.0125,0.0255,1,0,0,94,91,-88,-62,294842368,4096,0,0,7,2070106,2.5,0.0183,0.0164,0.0246,0.0222,0.2881,0.2883
143,624629,18.894,227.91,277,427,354.1270,479.3051,90655,122689,-0.0059,-0.0512,0.0516,1,0,0,109,84,31,65,187005424,4096,0,0,8,2039922,7.7,-0.0098,-0.0512,0.0522,0.0456,0.2886,0.2880
144,148908,70.352,339.95,237,435,290.2576,491.4535,74303,125808,-0.0115,-0.0160,0.0197,1,0,0,85,88,63,112,161771248,4096,0,0,3,2027426,11.4,-0.0115,-0.0160,0.0197,0.0142,0.2883,0.2879
145,516735,8.844,42.15,356,409,400.9512,458.9023,102646,117480,0.0097,0.0040,0.0105,1,0,0,77,82,-10,-24,69763568,4096,0,0,5,2060167,3.2,0.0136,0.0118,0.0180,0.0153,0.2884,0.2873
146,151795,58.291,335.53,214,383,296.6570,449.8014,75949,115152,0.0188,0.0111,0.0218,1,0,0,115,99,-83,-48,220590748,4096,0,0,6,2050701,9.9,0.0266,0.0150,0.0305,0.0305,0.2881,0.2880
147,968540,75.578,310.59,315,401,389.1217,472.7385,99619,121030,0.0150,0.0349,0.0380,1,0,0,106,104,35,-58,104869719,4096,0,0,6,2049563,7.8,0.0072,0.0271,0.0280,0.0280,0.2882,0.2883
148,351548,37.789,189.35,336,432,398.5233,486.7773,102029,124632,0.0274,0.0665,0.0719,1,0,0,95,87,-115,-40,340052860,4096,0,0,6,2059503,5.5,0.0352,0.0626,0.0718,0.0665,0.2878,0.2884
149,648791,38.191,279.69,102,381,150.9291,454.6533,38649,116400,0.0436,0.0342,0.0554,1,0,0,81,106,-7,-80,124344764,4096,0,0,7,1980060,27.0,0.0436,0.0342,0.0554,0.0418,0.2880,0.2881
150,649144,20.905,285.76,323,403,384.2050,476.2780,98349,121918,-0.0293,-0.0358,0.0462,1,0,0,93,105,45,62,130728944,4096,0,0,5,2058508,5.5,-0.0332,-0.0319,0.0460,0.0488,0.2867,0.2864
151,497920,16.482,239.82,90,337,155.2262,418.1935,39731,107046,-0.0269,-0.0450,0.0525,1,0,0,97,113,51,38,130371008,4096,0,0,5,1963451,27.4,-0.0191,-0.0333,0.0384,0.0486,0.2880,0.2880
152,78551,61.508,128.51,274,374,330.1094,454.4749,84512,116349,0.0156,0.0134,0.0206,1,0,0,88,112,32,125,257605495,4096,0,0,2,2029188,12.5,0.0156,0.0095,0.0183,0.0140,0.2881,0.2872
153,775692,55.879,10.85,139,383,219.0895,427.9711,56086,109556,-0.0035,-0.0180,0.0183,1,0,0,112,77,22,-12,56618471,4096,0,0,4,1986685,21.7,0.0004,-0.0219,0.0219,0.0145,0.2879,0.2881
154,736257,45.427,210.40,133,354,195.6976,434.0727,50105,111119,0.0250,-0.0141,0.0287,1,0,0,95,112,-71,15,125526876,4096,0,0,5,1979956,20.4,0.0289,-0.0102,0.0307,0.0223,0.2881,0.2881
155,617984,7.638,165.29,296,421,349.2698,481.7628,89404,123341,-0.0354,0.0380,0.0520,1,0,0,85,93,60,-51,225336607,4096,0,0,5,2071173,5.6,-0.0471,0.0380,0.0606,0.0606,0.2880,0.2882
156,125311,15.678,294.85,190,346,271.2813,429.3657,69445,109908,-0.0118,-0.0375,0.0393,1,0,0,113,115,69,84,439116015,4096,0,0,9,2005037,16.7,-0.0079,-0.0336,0.0345,0.0389,0.2881,0.2882
157,697298,79.598,33.92,134,410,192.2335,461.6316,49209,118187,-0.0108,0.0364,0.0380,1,0,0,90,84,57,-85,197643783,4096,0,0,4,2001877,19.4,-0.0069,0.0364,0.0371,0.0409,0.2879,0.2884
158,849306,63.116,359.50,89,358,140.0563,434.6175,35863,111269,0.0335,0.0270,0.0430,1,0,0,83,109,23,-91,169911804,4096,0,0,5,1985472,22.9,0.0374,0.0309,0.0485,0.0357,0.2880,0.2883
159,866704,9.648,299.44,108,440,188.0526,489.2687,48146,125242,0.0177,-0.0422,0.0457,1,0,0,112,81,18,58,167415552,4096,0,0,8,1944961,25.2,0.0059,-0.0343,0.0349,0.0492,0.2868,0.2874
160,488986,40.201,192.15,203,388,256.7600,462.8932,65740,118504,0.0369,0.0130,0.0392,1,0,0,86,107,-52,-24,116013504,4096,0,0,6,2035449,15.9,0.0291,0.0052,0.0296,0.0334,0.2878,0.2882
161,852545,63.920,166.78,390,339,452.1439,418.3997,115722,107097,-0.1048,-0.0521,0.1171,1,0,0,94,111,10,89,208970012,4096,0,0,5,2059165,1.6,-0.1048,-0.0404,0.1123,0.1154,0.2880,0.2878
162,8169,59.095,217.80,44,405,121.3246,482.0528,31057,123410,-0.0082,0.0175,0.0194,1,0,0,109,109,81,18,113533439,4096,0,0,4,1965999,26.8,-0.0043,0.0253,0.0257,0.0241,0.2880,0.2881
163,118756,43.819,105.28,402,379,451.2474,457.3522,115526,117087,0.0261,0.0189,0.0322,1,0,0,81,110,70,95,215431996,4096,0,0,7,2072848,1.6,0.0261,0.0150,0.0301,0.0301,0.2880,0.2881
164,687502,29.347,54.31,203,422,263.6813,484.3580,67515,123990,0.0492,-0.0221,0.0539,1,0,0,93,94,-69,86,183681472,4096,0,0,3,2030217,13.1,0.0453,-0.0377,0.0589,0.0560,0.2883,0.2884
165,781416,46.231,120.92,172,404,242.7498,461.6055,62157,118173,0.0510,0.0078,0.0516,1,0,0,103,90,-51,-99,281260016,4096,0,0,6,2009460,18.9,0.0432,0.0078,0.0439,0.0212,0.2882,0.2884
166,616610,69.950,3.32,349,416,394.4656,489.3004,100990,125257,0.0266,-0.0152,0.0306,1,0,0,77,105,126,73,219167015,4096,0,0,7,2057006,4.3,0.0149,-0.0191,0.0242,0.0213,0.2874,0.2879
167,393168,21.307,118.59,249,337,301.9043,408.6992,77291,104636,0.0137,0.0352,0.0377,1,0,0,85,104,-21,-68,101682944,4096,0,0,5,2026786,14.8,0.0137,0.0430,0.0451,0.0318,0.2868,0.2869
168,721505,71.558,77.69,271,351,347.6983,405.0259,89021,103687,0.0400,0.0014,0.0400,1,0,0,109,86,-67,7,132600711,4096,0,0,6,2037308,9.7,0.0400,-0.0025,0.0401,0.0400,0.2880,0.2879
169,669019,20.101,248.94,189,392,235.1288,459.5143,60191,117640,-0.0077,0.0170,0.0186,1,0,0,78,100,31,-120,338705583,4096,0,0,5,1989561,16.5,-0.0116,0.0130,0.0174,0.0267,0.2880,0.2881
170,828835,3.618,234.83,229,381,286.8676,439.1120,73443,112401,0.0191,-0.0456,0.0494,1,0,0,90,90,-29,17,59714407,4096,0,0,7,2018419,17.7,0.0191,-0.0417,0.0459,0.0348,0.2857,0.2854
171,13881,8.040,142.96,66,420,148.5961,489.6364,38062,125356,0.0836,0.0355,0.0908,1,0,0,115,102,-82,-84,251177276,4096,0,0,5,1963108,26.9,0.0797,0.0237,0.0832,0.0417,0.2880,0.2882
172,880677,26.131,327.79,56,368,131.0574,450.6834,33565,115385,0.0559,0.0393,0.0683,1,0,0,107,115,29,-71,179245706,4095,1,1,6,1950084,29.1,0.0480,0.0432,0.0646,0.0432,0.2882,0.2884
173,951554,62.312,349.63,201,416,247.0623,491.8784,63244,125924,-0.0154,0.0122,0.0197,1,0,0,78,108,12,-28,44216796,4096,0,0,4,2013605,13.5,-0.0154,0.0083,0.0175,0.0333,0.2883,0.2883
174,195453,51.055,252.64,344,418,427.3116,496.4292,109382,127077,-0.0382,-0.0346,0.0515,1,0,0,115,110,70,101,521939383,4096,0,0,6,2050566,5.4,-0.0382,-0.0386,0.0542,0.0545,0.2880,0.2885
175,562685,39.799,249.93,362,435,423.8524,488.5016,108521,125062,0.0577,0.0218,0.0617,1,0,0,94,86,-23,-122,281314967,4096,0,0,7,2049079,0.2,0.0577,0.0218,0.0617,0.0567,0.2884,0.2877
176,980938,2.412,121.48,357,403,404.4633,450.7320,103547,115394,0.0172,0.0258,0.0310,1,0,0,79,80,123,-62,325845871,4096,0,0,4,2056718,3.5,0.0250,0.0297,0.0388,0.0226,0.2870,0.2842
177,423419,62.714,120.86,112,384,191.3830,433.9643,48997,111091,0.0115,-0.0150,0.0189,1,0,0,111,82,101,-13,168017564,4096,0,0,6,1985155,20.8,-0.0080,-0.0111,0.0137,0.0334,0.2881,0.2872
178,353828,55.075,267.69,320,407,385.0370,486.2627,98569,124477,-0.0019,-0.0245,0.0245,1,0,0,97,111,9,61,156994495,4096,0,0,8,2067694,3.0,-0.0058,-0.0284,0.0290,0.0290,0.2886,0.2878
179,880205,74.774,222.81,311,359,360.6905,441.5227,92339,113030,0.0087,0.0007,0.0088,1,0,0,82,115,-77,-122,288542720,4096,0,0,5,2057019,5.8,0.0127,-0.0032,0.0130,0.0130,0.2878,0.2883
180,631073,51.859,84.22,288,359,333.5525,413.7103,85401,105921,0.0452,0.0436,0.0628,1,0,0,78,87,-103,-63,248134623,4096,0,0,7,2037271,11.3,0.0491,0.0397,0.0632,0.0453,0.2882,0.2880
181,149548,23.317,248.74,163,404,214.3916,469.0047,54885,120068,0.0029,0.0109,0.0113,1,0,0,83,97,101,4,273991484,4096,0,0,5,1983846,20.1,0.0068,0.0109,0.0129,0.0340,0.2879,0.2880
182,221738,4.824,35.80,255,403,332.5387,447.8911,85138,114670,0.0316,0.0386,0.0499,1,0,0,110,77,-110,-18,260742191,4096,0,0,4,2045601,9.2,0.0316,0.0346,0.0469,0.0420,0.2883,0.2884
183,540602,66.734,289.83,196,428,265.3279,495.0142,67917,126721,-0.0271,-0.0103,0.0290,1,0,0,101,99,77,1,151532135,4096,0,0,8,2011279,12.9,-0.0232,-0.0142,0.0272,0.0317,0.2869,0.2859
184,46300,46.633,169.99,159,362,231.4284,417.0716,59245,106765,-0.0026,-0.0208,0.0210,1,0,0,104,87,109,13,345309184,4096,0,0,8,2018476,18.0,0.0052,-0.0169,0.0177,0.0181,0.2881,0.2880
185,172831,33.769,349.79,63,416,127.5324,463.9305,32670,118773,0.0847,0.0266,0.0888,1,0,0,97,80,-98,-11,204021959,4096,0,0,3,1977728,25.5,0.0886,0.0266,0.0925,0.0133,0.2882,0.2882
186,881974,40.603,17.23,213,416,290.7322,475.7185,74434,121791,0.0256,0.0276,0.0376,1,0,0,110,92,-62,-65,161970727,4096,0,0,5,2034625,13.5,0.0295,0.0276,0.0404,0.0328,0.2882,0.2881
187,422164,14.070,112.30,124,412,197.9548,469.6660,50682,120242,0.0218,0.0293,0.0365,1,0,0,106,90,-6,-78,139857615,4096,0,0,5,1978044,22.5,0.0218,0.0371,0.0430,0.0255,0.2878,0.2881
188,414129,22.513,75.70,27,387,81.9945,461.4820,21011,118134,0.0797,-0.0211,0.0825,1,0,0,87,106,19,118,234757120,4096,0,0,4,1960746,29.5,0.0797,-0.0211,0.0825,0.0334,0.2878,0.2883
189,534467,35.377,79.27,90,423,144.2130,473.0609,36914,121106,-0.0177,0.0094,0.0200,1,0,0,86,82,50,18,149155584,4096,0,0,6,1963671,25.1,-0.0060,0.0094,0.0112,0.0256,0.2876,0.2877
190,342456,14.874,171.18,246,399,305.1546,477.6192,78114,122278,-0.0218,0.0292,0.0364,1,0,0,91,111,34,-90,199834063,4096,0,0,8,2032447,10.2,-0.0257,0.0292,0.0389,0.0389,0.2884,0.2881
191,181657,49.849,141.49,153,364,229.1578,447.6468,58670,114607,0.0219,0.0368,0.0428,1,0,0,108,116,46,-81,276865500,4096,0,0,7,1990510,21.5,0.0102,0.0251,0.0271,0.0272,0.2877,0.2882
192,1014393,31.357,252.92,394,445,462.3557,497.7735,118352,127442,-0.0432,0.0468,0.0637,1,0,0,100,85,80,-46,172290496,4096,0,0,6,2062301,1.1,-0.0393,0.0429,0.0581,0.0609,0.2883,0.2880
193,687160,50.251,136.05,314,369,388.9995,423.0436,99582,108298,-0.0073,-0.0046,0.0086,1,0,0,107,86,-2,10,31614720,4096,0,0,4,2058335,3.8,0.0005,-0.0046,0.0046,0.0085,0.2877,0.2880
194,558392,26.935,88.86,347,418,426.9009,466.4385,109296,119404,0.0366,-0.0166,0.0402,1,0,0,112,80,-16,108,249700263,4096,0,0,6,2067747,0.5,0.0288,-0.0166,0.0332,0.0299,0.2883,0.2884
195,430849,28.945,57.18,39,409,88.6560,475.9576,22714,121843,0.0706,-0.0084,0.0710,1,0,0,82,99,-70,-13,239836887,4096,0,0,8,1968798,27.5,0.0706,-0.0084,0.0710,0.0203,0.2879,0.2881
196,464165,61.910,53.81,301,399,377.6485,474.4695,96678,121471,-0.0001,0.0266,0.0266,1,0,0,109,107,-90,127,336320960,4096,0,0,6,2051409,8.6,0.0741,0.0344,0.0817,0.0782,0.2883,0.2884
197,985128,20.503,12.50,233,358,297.8577,415.2801,76263,106306,0.0446,-0.0223,0.0499,1,0,0,97,89,-25,66,186102703,4096,0,0,7,2035342,12.3,0.0407,-0.0223,0.0464,0.0421,0.2883,0.2880
198,429390,29.749,331.06,286,410,358.4164,483.0082,91751,123653,-0.0140,0.0113,0.0180,1,0,0,104,105,103,5,245343255,4096,0,0,4,2072316,4.2,-0.0101,0.0074,0.0126,0.0159,0.2883,0.2885
199,740522,0.402,68.50,236,377,309.0655,446.0355,79126,114184,0.0204,-0.0043,0.0208,1,0,0,105,101,22,8,58496095,4096,0,0,6,2038353,9.7,0.0165,-0.0003,0.0165,0.0126,0.2873,0.2861
