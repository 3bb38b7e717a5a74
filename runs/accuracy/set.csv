scene,seed,speed_mps,heading_deg,tilt_deg
0,43423,11.256,251.03,9.94
1,498507,68.744,302.02,25.83
2,300034,38.593,185.21,22.45
3,682879,4.422,33.54,23.73
4,1007442,36.583,28.37,1.2
5,144754,59.497,163.32,19.32
6,1038775,28.543,124.53,3.28
7,158134,54.673,4.55,1.95
8,123993,58.693,109.08,14.84
9,824027,55.477,291.74,24.58
10,381196,19.296,178.67,6.8
11,60520,12.462,200.22,2.49
12,184908,17.688,81.93,21.78
13,808751,28.141,324.87,28.94
14,912893,13.266,192.75,2.41
15,686711,63.518,355.04,1.57
16,262659,25.729,214.88,14.04
17,81860,57.487,212.29,2.97
18,290115,30.955,126.08,26.94
19,950322,11.658,170.41,10.74
20,864869,19.698,242.42,23.02
21,642888,47.035,333.06,23.57
22,646685,22.915,160.73,6.94
23,168942,57.889,229.05,21.62
24,593731,24.925,110.17,24.08
25,868684,21.709,97.12,24.2
26,6586,67.538,296.19,10.92
27,222815,34.573,2.54,29.92
28,637219,51.457,245.79,16.11
29,189923,56.281,84.41,1.73
30,507253,77.186,260.45,26.72
31,253744,53.065,336.71,4.34
32,795802,6.834,324.63,17.31
33,876143,1.206,43.61,2.92
34,477477,7.236,89.83,22.9
35,627790,34.975,213.19,1.01
36,406776,65.126,30.02,6.01
37,296974,53.467,229.75,19.77
38,222786,74.372,164.82,16.16
39,862751,56.683,42.56,23.57
40,981533,42.613,47.69,2.69
41,1016675,54.271,118.05,3.62
42,354457,24.523,184.19,24.9
43,465951,43.015,134.19,3.79
44,933828,42.211,234.34,24.69
45,722343,0.804,213.28,21.7
46,137035,69.146,223.45,4.01
47,299573,71.156,78.93,5.56
48,309940,41.809,120.38,28.67
49,410045,78.794,26.73,27.17
50,592925,73.97,319.3,1.23
51,501593,48.241,343.37,4.44
52,964411,16.08,21.16,10.07
53,541013,27.739,8.06,3.69
54,81252,45.025,111.63,11.06
55,496406,24.121,288.76,25.91
56,306874,53.869,93.58,14.47
57,909969,49.045,158.36,7.47
58,170358,60.704,119.6,15.16
59,129341,50.653,325.19,4.5
60,153551,32.161,331.72,26.76
61,577938,33.367,250.56,12.66
62,571090,52.663,345.83,20.65
63,259568,8.442,17.11,19.25
64,893038,64.322,61.03,18.78
65,869215,70.754,354.93,8.43
66,1007104,6.432,128.3,27.98
67,1028338,1.608,57.97,29.88
68,51800,47.437,264.18,8.81
69,96774,12.864,55.17,2.32
70,256159,57.085,319.54,23.98
71,7637,44.221,114.95,2.05
72,29564,73.568,106.76,12.24
73,722538,0.0,266.61,16.18
74,230669,9.246,123.11,5.04
75,643032,72.362,266.16,5.34
76,128632,17.286,266.36,10.24
77,519515,32.965,96.51,7.2
78,357815,65.528,176.23,22.59
79,1038898,60.302,8.23,11.25
80,78298,31.759,294.46,12.09
81,813446,41.005,4.34,19.41
82,52059,39.397,291.42,3.6
83,341359,10.452,8.54,15.44
84,936263,18.09,330.13,18.23
85,562930,23.719,10.65,26.45
86,670433,44.623,95.26,27.99
87,468072,27.337,311.56,26.57
88,250507,36.985,28.71,0.2
89,778041,3.216,230.13,20.2
90,397898,35.779,146.77,20.59
91,929603,65.93,139.83,4.65
92,564792,79.196,339.96,5.79
93,227621,2.01,332.12,26.08
94,762239,5.226,136.79,17.25
95,922460,72.764,326.21,20.86
96,973813,64.724,183.27,8.02
97,431859,78.392,197.28,28.42
98,598972,75.176,313.25,0.44
99,211846,6.03,24.67,3.24
100,241058,15.276,302.43,27.23
101,848940,48.643,45.8,27.5
102,911975,80.0,237.34,19.04
103,57687,12.06,109.01,6.99
104,888203,66.332,345.15,21.3
105,909392,47.839,301.96,23.36
106,75077,73.166,344.08,29.66
107,84670,61.106,185.92,1.49
108,850600,71.96,175.7,24.01
109,903944,59.899,85.68,7.36
110,616325,37.387,346.59,17.69
111,565889,67.136,167.01,12.6
112,443654,2.814,355.9,13.68
113,472471,43.417,335.47,14.19
114,695305,16.884,278.18,26.4
115,558611,30.151,171.62,28.84
116,796255,4.02,174.43,0.33
117,868493,26.533,67.16,24.21
118,624107,34.171,36.51,27.98
119,664395,67.94,147.64,29.38
120,452248,30.553,335.85,13.57
121,225323,45.829,301.46,23.3
122,364696,77.588,352.07,23.62
123,938984,36.181,246.67,19.37
124,530252,14.472,358.09,23.79
125,544704,77.99,68.83,18.58
126,973424,52.261,29.97,26.56
127,199917,49.447,13.91,23.65
128,108039,22.111,238.58,18.35
129,328286,13.668,210.97,0.49
130,94347,76.784,269.87,8.36
131,241606,25.327,184.21,12.17
132,978956,76.382,61.27,10.63
133,521488,41.407,145.99,16.6
134,605955,38.995,150.13,1.65
135,331864,10.854,215.71,1.02
136,835264,75.98,20.17,6.16
137,564135,68.342,228.85,29.04
138,167043,10.05,163.23,21.05
139,186230,69.548,73.67,27.11
140,397516,5.628,41.41,8.77
141,1047979,32.563,209.33,26.95
142,350741,18.492,145.2,2.45
143,624629,18.894,227.91,7.72
144,148908,70.352,339.95,11.38
145,516735,8.844,42.15,3.22
146,151795,58.291,335.53,9.87
147,968540,75.578,310.59,7.75
148,351548,37.789,189.35,5.48
149,648791,38.191,279.69,27.0
150,649144,20.905,285.76,5.45
151,497920,16.482,239.82,27.35
152,78551,61.508,128.51,12.5
153,775692,55.879,10.85,21.73
154,736257,45.427,210.4,20.4
155,617984,7.638,165.29,5.57
156,125311,15.678,294.85,16.71
157,697298,79.598,33.92,19.43
158,849306,63.116,359.5,22.86
159,866704,9.648,299.44,25.22
160,488986,40.201,192.15,15.86
161,852545,63.92,166.78,1.56
162,8169,59.095,217.8,26.81
163,118756,43.819,105.28,1.56
164,687502,29.347,54.31,13.09
165,781416,46.231,120.92,18.86
166,616610,69.95,3.32,4.33
167,393168,21.307,118.59,14.83
168,721505,71.558,77.69,9.67
169,669019,20.101,248.94,16.49
170,828835,3.618,234.83,17.72
171,13881,8.04,142.96,26.87
172,880677,26.131,327.79,29.12
173,951554,62.312,349.63,13.48
174,195453,51.055,252.64,5.41
175,562685,39.799,249.93,0.24
176,980938,2.412,121.48,3.54
177,423419,62.714,120.86,20.8
178,353828,55.075,267.69,2.98
179,880205,74.774,222.81,5.84
180,631073,51.859,84.22,11.27
181,149548,23.317,248.74,20.08
182,221738,4.824,35.8,9.21
183,540602,66.734,289.83,12.95
184,46300,46.633,169.99,18.04
185,172831,33.769,349.79,25.53
186,881974,40.603,17.23,13.53
187,422164,14.07,112.3,22.52
188,414129,22.513,75.7,29.47
189,534467,35.377,79.27,25.1
190,342456,14.874,171.18,10.23
191,181657,49.849,141.49,21.53
192,1014393,31.357,252.92,1.09
193,687160,50.251,136.05,3.75
194,558392,26.935,88.86,0.48
195,430849,28.945,57.18,27.46
196,464165,61.91,53.81,8.61
197,985128,20.503,12.5,12.29
198,429390,29.749,331.06,4.16
199,740522,0.402,68.5,9.72
