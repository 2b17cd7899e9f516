lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.999014,-3.62329e-05,1.54854e-06,0.999013
2,0.02,0.996059,-7.22281e-05,6.23385e-06,0.996056
3,0.03,0.991144,-0.000107729,1.40498e-05,0.991137
4,0.04,0.984283,-0.000142482,2.49628e-05,0.984271
5,0.05,0.975497,-0.000176236,3.89265e-05,0.975478
6,0.06,0.964811,-0.000208746,5.58815e-05,0.964784
7,0.07,0.952257,-0.000239775,7.57557e-05,0.952221
8,0.08,0.937871,-0.000269089,9.84651e-05,0.937825
9,0.09,0.921698,-0.000296467,0.000123914,0.92164
10,0.1,0.903783,-0.000321696,0.000151995,0.903713
11,0.11,0.884179,-0.000344575,0.000182591,0.884096
12,0.12,0.862945,-0.000364913,0.000215575,0.862848
13,0.13,0.840142,-0.000382534,0.00025081,0.840031
14,0.14,0.815837,-0.000397275,0.000288151,0.815712
15,0.15,0.790102,-0.00040899,0.000327446,0.789962
16,0.16,0.76301,-0.000417545,0.000368536,0.762857
17,0.17,0.734642,-0.000422826,0.000411257,0.734474
18,0.18,0.705079,-0.000424734,0.00045544,0.704898
19,0.19,0.674407,-0.000423188,0.000500911,0.674215
20,0.2,0.642716,-0.000418128,0.000547496,0.642512
21,0.21,0.610096,-0.00040951,0.000595018,0.609882
22,0.22,0.576641,-0.000397309,0.000643301,0.576419
23,0.23,0.542448,-0.000381521,0.000692169,0.542219
24,0.24,0.507614,-0.000362162,0.000741449,0.50738
25,0.25,0.472238,-0.000339265,0.000790972,0.472001
26,0.26,0.436421,-0.000312888,0.000840572,0.436184
27,0.27,0.400265,-0.000283103,0.000890092,0.40003
28,0.28,0.36387,-0.000250005,0.00093938,0.36364
29,0.29,0.327339,-0.000213709,0.000988293,0.327118
30,0.3,0.290774,-0.000174346,0.0010367,0.290564
31,0.31,0.254276,-0.00013207,0.00108448,0.254081
32,0.32,0.217946,-8.70495e-05,0.00113152,0.21777
33,0.33,0.181883,-3.94725e-05,0.00117773,0.18173
34,0.34,0.146185,1.04562e-05,0.00122303,0.146059
35,0.35,0.110949,6.25156e-05,0.00126736,0.110854
36,0.36,0.0762696,0.000116469,0.00131066,0.0762101
37,0.37,0.0422381,0.000172066,0.00135292,0.0422184
38,0.38,0.00894416,0.00022904,0.00139412,0.0089689
39,0.39,-0.0235257,0.000287115,0.00143426,-0.0234519
40,0.4,-0.055088,0.000346001,0.00147339,-0.0549604
41,0.41,-0.0856629,0.000405399,0.00151154,-0.0854766
42,0.42,-0.115174,0.000464999,0.00154879,-0.114924
43,0.43,-0.143549,0.000524484,0.00158523,-0.14323
44,0.44,-0.170719,0.000583531,0.00162096,-0.170327
45,0.45,-0.19662,0.00064181,0.00165612,-0.19615
46,0.46,-0.221193,0.000698988,0.00169084,-0.22064
47,0.47,-0.244382,0.000754728,0.00172528,-0.243742
48,0.48,-0.266138,0.000808693,0.00175963,-0.265405
49,0.49,-0.286415,0.000860545,0.00179405,-0.285585
50,0.5,-0.305173,0.000909948,0.00182874,-0.304242
51,0.51,-0.322377,0.00095657,0.0018639,-0.321341
52,0.52,-0.337998,0.00100008,0.00189972,-0.336851
53,0.53,-0.35201,0.00104016,0.00193639,-0.350749
54,0.54,-0.364395,0.00107649,0.0019741,-0.363016
55,0.55,-0.375138,0.00110876,0.00201303,-0.373639
56,0.56,-0.384232,0.00113668,0.00205333,-0.382608
57,0.57,-0.391674,0.00115996,0.00209516,-0.389923
58,0.58,-0.397466,0.00117834,0.00213863,-0.395584
59,0.59,-0.401616,0.00119154,0.00218384,-0.399601
60,0.6,-0.404137,0.00119933,0.00223086,-0.401986
61,0.61,-0.405046,0.00120148,0.00227974,-0.402759
62,0.62,-0.404368,0.00119778,0.00233049,-0.401943
63,0.63,-0.402131,0.00118804,0.00238309,-0.399566
64,0.64,-0.398367,0.0011721,0.00243751,-0.395662
65,0.65,-0.393115,0.00114979,0.00249366,-0.390269
66,0.66,-0.386417,0.00112099,0.00255145,-0.383429
67,0.67,-0.378319,0.00108559,0.00261075,-0.375191
68,0.68,-0.368873,0.00104352,0.00267142,-0.365605
69,0.69,-0.358133,0.000994708,0.00273328,-0.354727
70,0.7,-0.346159,0.000939122,0.00279615,-0.342615
71,0.71,-0.333011,0.000876751,0.00285983,-0.329333
72,0.72,-0.318757,0.00080761,0.00292409,-0.314945
73,0.73,-0.303464,0.000731738,0.00298872,-0.299522
74,0.74,-0.287203,0.000649202,0.00305349,-0.283135
75,0.75,-0.270049,0.000560091,0.00311814,-0.265857
76,0.76,-0.252077,0.000464523,0.00318246,-0.247766
77,0.77,-0.233366,0.00036264,0.00324619,-0.228941
78,0.78,-0.213996,0.000254609,0.0033091,-0.20946
79,0.79,-0.194047,0.000140624,0.00337097,-0.189406
80,0.8,-0.173602,2.09011e-05,0.00343157,-0.168862
81,0.81,-0.152745,-0.000104318,0.00349068,-0.14791
82,0.82,-0.131558,-0.000234767,0.0035481,-0.126636
83,0.83,-0.110125,-0.000370159,0.00360364,-0.105122
84,0.84,-0.0885316,-0.000510183,0.00365713,-0.0834541
85,0.85,-0.0668597,-0.000654509,0.00370841,-0.061715
86,0.86,-0.0451925,-0.000802783,0.00375733,-0.0399879
87,0.87,-0.0236121,-0.000954635,0.00380377,-0.0183552
88,0.88,-0.00219898,-0.00110968,0.00384762,0.0031023
89,0.89,0.0189675,-0.0012675,0.0038888,0.0243052
90,0.9,0.0398098,-0.00142768,0.00392724,0.0451758
91,0.91,0.0602526,-0.00158978,0.00396291,0.0656384
92,0.92,0.0802227,-0.00175335,0.00399579,0.0856198
93,0.93,0.0996492,-0.00191794,0.00402588,0.105049
94,0.94,0.118464,-0.00208306,0.00405322,0.123858
95,0.95,0.136603,-0.00224824,0.00407785,0.141982
96,0.96,0.154003,-0.00241299,0.00409986,0.159359
97,0.97,0.170606,-0.00257681,0.00411935,0.17593
98,0.98,0.186357,-0.00273922,0.00413644,0.19164
99,0.99,0.201204,-0.0028997,0.00415129,0.206438
100,1,0.215101,-0.00305776,0.00416406,0.220277
101,1.01,0.228004,-0.0032129,0.00417494,0.233113
102,1.02,0.239873,-0.00336463,0.00418415,0.244907
103,1.03,0.250673,-0.00351245,0.00419192,0.255625
104,1.04,0.260373,-0.00365588,0.00419848,0.265234
105,1.05,0.268948,-0.00379444,0.0042041,0.27371
106,1.06,0.276375,-0.00392766,0.00420904,0.281031
107,1.07,0.282636,-0.00405509,0.00421358,0.287179
108,1.08,0.287718,-0.00417629,0.00421799,0.292142
109,1.09,0.291614,-0.00429083,0.00422256,0.295911
110,1.1,0.294319,-0.0043983,0.00422756,0.298483
111,1.11,0.295833,-0.0044983,0.00423324,0.29986
112,1.12,0.296163,-0.00459045,0.00423988,0.300046
113,1.13,0.295317,-0.00467441,0.00424769,0.299051
114,1.14,0.293309,-0.00474984,0.0042569,0.296891
115,1.15,0.290158,-0.00481643,0.00426769,0.293582
116,1.16,0.285885,-0.0048739,0.00428022,0.289149
117,1.17,0.280518,-0.00492198,0.00429463,0.283617
118,1.18,0.274085,-0.00496044,0.00431101,0.277018
119,1.19,0.266621,-0.00498909,0.0043294,0.269386
120,1.2,0.258164,-0.00500773,0.00434983,0.260759
121,1.21,0.248755,-0.00501622,0.00437228,0.251178
122,1.22,0.238438,-0.00501445,0.00439669,0.24069
123,1.23,0.227261,-0.00500232,0.00442295,0.229341
124,1.24,0.215273,-0.00497977,0.00445094,0.217182
125,1.25,0.202528,-0.00494679,0.00448048,0.204268
126,1.26,0.189081,-0.00490338,0.00451136,0.190653
127,1.27,0.174991,-0.00484957,0.00454337,0.176397
128,1.28,0.160315,-0.00478543,0.00457624,0.161559
129,1.29,0.145117,-0.00471106,0.0046097,0.146201
130,1.3,0.129459,-0.0046266,0.00464345,0.130387
131,1.31,0.113405,-0.00453221,0.00467719,0.114182
132,1.32,0.0970197,-0.00442809,0.00471059,0.0976512
133,1.33,0.0803702,-0.00431445,0.00474335,0.0808611
134,1.34,0.0635226,-0.00419155,0.00477514,0.0638788
135,1.35,0.0465437,-0.00405969,0.00480563,0.0467717
136,1.36,0.0295003,-0.00391916,0.00483452,0.0296069
137,1.37,0.0124588,-0.00377032,0.0048615,0.0124514
138,1.38,-0.00451454,-0.00361353,0.00488629,-0.00462831
139,1.39,-0.0213545,-0.00344918,0.0049086,-0.0215665
140,1.4,-0.0379968,-0.0032777,0.00492818,-0.0382984
141,1.41,-0.0543782,-0.00309952,0.00494479,-0.0547606
142,1.42,-0.0704371,-0.00291511,0.00495823,-0.0708912
143,1.43,-0.0861134,-0.00272495,0.0049683,-0.0866297
144,1.44,-0.101349,-0.00252956,0.00497484,-0.101918
145,1.45,-0.116088,-0.00232944,0.00497773,-0.116699
146,1.46,-0.130277,-0.00212514,0.00497685,-0.13092
147,1.47,-0.143864,-0.00191721,0.00497215,-0.144529
148,1.48,-0.156801,-0.00170623,0.00496358,-0.157478
149,1.49,-0.169042,-0.00149276,0.00495115,-0.169719
150,1.5,-0.180544,-0.0012774,0.0049349,-0.181211
151,1.51,-0.191268,-0.00106074,0.0049149,-0.191915
152,1.52,-0.201177,-0.000843388,0.00489127,-0.201792
153,1.53,-0.210238,-0.000625947,0.00486416,-0.210811
154,1.54,-0.218422,-0.000409026,0.00483377,-0.218942
155,1.55,-0.225703,-0.000193237,0.00480034,-0.226159
156,1.56,-0.232058,2.08128e-05,0.00476414,-0.23244
157,1.57,-0.237469,0.000232517,0.00472552,-0.237766
158,1.58,-0.241921,0.000441274,0.00468483,-0.242124
159,1.59,-0.245403,0.000646489,0.00464249,-0.245501
160,1.6,-0.247907,0.000847577,0.00459895,-0.247891
161,1.61,-0.249431,0.00104396,0.00455472,-0.249291
162,1.62,-0.249975,0.00123508,0.00451033,-0.249701
163,1.63,-0.249542,0.00142037,0.00446636,-0.249127
164,1.64,-0.248142,0.00159932,0.00442341,-0.247576
165,1.65,-0.245784,0.00177139,0.00438212,-0.24506
166,1.66,-0.242485,0.00193609,0.00434314,-0.241595
167,1.67,-0.238264,0.00209293,0.00430715,-0.237201
168,1.68,-0.233142,0.00224147,0.00427481,-0.231899
169,1.69,-0.227146,0.00238125,0.00424679,-0.225716
170,1.7,-0.220303,0.00251188,0.00422373,-0.218682
171,1.71,-0.212646,0.00263295,0.00420623,-0.210828
172,1.72,-0.204211,0.00274412,0.00419485,-0.202191
173,1.73,-0.195033,0.00284504,0.00419008,-0.192808
174,1.74,-0.185155,0.00293541,0.00419234,-0.18272
175,1.75,-0.174618,0.00301495,0.00420196,-0.171971
176,1.76,-0.163467,0.00308342,0.00421916,-0.160607
177,1.77,-0.151751,0.0031406,0.00424407,-0.148675
178,1.78,-0.139518,0.0031863,0.00427671,-0.136225
179,1.79,-0.126819,0.00322037,0.004317,-0.123308
180,1.8,-0.113706,0.00324269,0.00436473,-0.109979
181,1.81,-0.100233,0.00325317,0.00441963,-0.09629
182,1.82,-0.086455,0.00325175,0.00448132,-0.0822977
183,1.83,-0.0724276,0.00323841,0.00454935,-0.0680583
184,1.84,-0.0582071,0.00321316,0.00462321,-0.0536286
185,1.85,-0.0438501,0.00317602,0.00470234,-0.039066
186,1.86,-0.0294137,0.00312709,0.00478613,-0.0244282
187,1.87,-0.0149548,0.00306646,0.00487396,-0.00977272
188,1.88,-0.000530172,0.00299426,0.00496518,0.00484307
189,1.89,0.0138039,0.00291067,0.00505915,0.0193623
190,1.9,0.0279918,0.00281587,0.00515521,0.0337286
191,1.91,0.0419787,0.00271011,0.00525273,0.0478868
192,1.92,0.055711,0.00259363,0.00535107,0.0617826
193,1.93,0.0691363,0.00246672,0.00544962,0.0753629
194,1.94,0.0822036,0.00232968,0.00554781,0.0885765
195,1.95,0.0948637,0.00218286,0.00564506,0.101373
196,1.96,0.107069,0.00202662,0.00574084,0.113706
197,1.97,0.118775,0.00186134,0.00583464,0.125528
198,1.98,0.129937,0.00168743,0.00592598,0.136796
199,1.99,0.140515,0.00150532,0.00601441,0.147469
200,2,0.150471,0.00131547,0.00609951,0.157507
201,2.01,0.159769,0.00111834,0.00618089,0.166876
202,2.02,0.168376,0.000914423,0.0062582,0.175541
203,2.03,0.176261,0.000704215,0.00633111,0.183472
204,2.04,0.183398,0.000488237,0.00639932,0.190642
205,2.05,0.189763,0.000267017,0.00646256,0.197027
206,2.06,0.195334,4.10974e-05,0.0065206,0.202605
207,2.07,0.200095,-0.000188971,0.00657324,0.207358
208,2.08,0.20403,-0.00042263,0.0066203,0.211271
209,2.09,0.207128,-0.000659313,0.00666164,0.214334
210,2.1,0.209381,-0.00089845,0.00669714,0.216539
211,2.11,0.210786,-0.00113947,0.00672672,0.217881
212,2.12,0.211341,-0.00138179,0.00675034,0.218358
213,2.13,0.211048,-0.00162484,0.00676796,0.217974
214,2.14,0.209912,-0.00186804,0.0067796,0.216733
215,2.15,0.207943,-0.00211082,0.00678531,0.214644
216,2.16,0.205153,-0.00235263,0.00678514,0.21172
217,2.17,0.201556,-0.00259288,0.00677921,0.207976
218,2.18,0.197171,-0.00283104,0.00676764,0.20343
219,2.19,0.19202,-0.00306656,0.00675061,0.198104
220,2.2,0.186126,-0.0032989,0.00672831,0.192023
221,2.21,0.179516,-0.00352754,0.00670097,0.185212
222,2.22,0.172221,-0.00375198,0.00666885,0.177703
223,2.23,0.164272,-0.00397171,0.00663225,0.169529
224,2.24,0.155704,-0.00418626,0.00659148,0.160723
225,2.25,0.146554,-0.00439516,0.00654692,0.151323
226,2.26,0.136862,-0.00459798,0.00649894,0.14137
227,2.27,0.126668,-0.00479428,0.00644796,0.130903
228,2.28,0.116015,-0.00498365,0.00639444,0.119967
229,2.29,0.104948,-0.00516571,0.00633884,0.108607
230,2.3,0.0935121,-0.0053401,0.00628169,0.0968681
231,2.31,0.081755,-0.00550647,0.0062235,0.0847989
232,2.32,0.0697249,-0.0056645,0.00616483,0.0724479
233,2.33,0.0574708,-0.0058139,0.00610626,0.0598648
234,2.34,0.0450425,-0.00595438,0.00604836,0.0470997
235,2.35,0.0324904,-0.0060857,0.00599175,0.0342036
236,2.36,0.0198649,-0.00620764,0.00593702,0.0212276
237,2.37,0.00721667,-0.00632,0.00588479,0.00822284
238,2.38,-0.00540371,-0.00642259,0.00583564,-0.00475955
239,2.39,-0.017946,-0.00651528,0.00579016,-0.0176688
240,2.4,-0.0303606,-0.00659793,0.0057489,-0.0304545
241,2.41,-0.0425985,-0.00667045,0.00571239,-0.0430671
242,2.42,-0.0546114,-0.00673276,0.0056811,-0.0554579
243,2.43,-0.0663524,-0.00678482,0.00565547,-0.0675792
244,2.44,-0.0777756,-0.0068266,0.00563585,-0.0793845
245,2.45,-0.0888366,-0.0068581,0.00562256,-0.0908289
246,2.46,-0.0994928,-0.00687935,0.0056158,-0.101869
247,2.47,-0.109703,-0.00689038,0.00561572,-0.112463
248,2.48,-0.119428,-0.00689128,0.00562239,-0.122571
249,2.49,-0.128631,-0.00688215,0.00563576,-0.132156
250,2.5,-0.137277,-0.00686308,0.00565573,-0.141182
251,2.51,-0.145333,-0.00683423,0.0056821,-0.149616
252,2.52,-0.152769,-0.00679575,0.00571459,-0.157427
253,2.53,-0.159558,-0.00674782,0.00575285,-0.164587
254,2.54,-0.165675,-0.00669064,0.00579648,-0.17107
255,2.55,-0.171097,-0.00662443,0.005845,-0.176855
256,2.56,-0.175806,-0.00654942,0.0058979,-0.18192
257,2.57,-0.179784,-0.00646586,0.00595463,-0.186248
258,2.58,-0.183018,-0.00637401,0.00601459,-0.189826
259,2.59,-0.185497,-0.00627417,0.0060772,-0.192643
260,2.6,-0.187215,-0.00616663,0.00614183,-0.19469
261,2.61,-0.188165,-0.00605169,0.00620786,-0.195962
262,2.62,-0.188348,-0.00592968,0.00627468,-0.196458
263,2.63,-0.187763,-0.00580093,0.00634168,-0.196178
264,2.64,-0.186417,-0.00566579,0.00640827,-0.195126
265,2.65,-0.184315,-0.0055246,0.00647387,-0.193309
266,2.66,-0.181469,-0.00537772,0.00653793,-0.190738
267,2.67,-0.177893,-0.00522552,0.00659993,-0.187425
268,2.68,-0.173601,-0.00506838,0.00665936,-0.183386
269,2.69,-0.168613,-0.00490667,0.00671577,-0.17864
270,2.7,-0.162952,-0.00474077,0.00676871,-0.173208
271,2.71,-0.15664,-0.00457106,0.0068178,-0.167114
272,2.72,-0.149704,-0.00439794,0.00686266,-0.160383
273,2.73,-0.142175,-0.00422179,0.00690296,-0.153046
274,2.74,-0.134082,-0.004043,0.00693843,-0.145132
275,2.75,-0.125459,-0.00386195,0.0069688,-0.136676
276,2.76,-0.116343,-0.00367904,0.00699387,-0.127712
277,2.77,-0.106769,-0.00349464,0.00701345,-0.118277
278,2.78,-0.0967773,-0.00330913,0.00702742,-0.10841
279,2.79,-0.0864081,-0.00312289,0.00703567,-0.0981519
280,2.8,-0.075703,-0.00293629,0.00703816,-0.0875435
281,2.81,-0.0647053,-0.00274969,0.00703486,-0.0766281
282,2.82,-0.053459,-0.00256345,0.00702579,-0.0654496
283,2.83,-0.0420089,-0.00237792,0.00701102,-0.0540528
284,2.84,-0.0304007,-0.00219345,0.00699065,-0.0424832
285,2.85,-0.0186805,-0.00201036,0.00696482,-0.030787
286,2.86,-0.00689462,-0.00182899,0.00693371,-0.0190104
287,2.87,0.00491033,-0.00164965,0.00689753,-0.00720005
288,2.88,0.0166879,-0.00147265,0.00685654,0.0045976
289,2.89,0.0283918,-0.00129828,0.00681103,0.0163362
290,2.9,0.0399761,-0.00112682,0.00676134,0.02797
291,2.91,0.0513958,-0.000958557,0.00670781,0.0394535
292,2.92,0.0626061,-0.000793742,0.00665085,0.0507421
293,2.93,0.0735637,-0.000632627,0.00659089,0.0617923
294,2.94,0.084226,-0.000475449,0.00652838,0.0725613
295,2.95,0.0945518,-0.000322431,0.0064638,0.0830079
296,2.96,0.104501,-0.000173785,0.00639766,0.0930921
297,2.97,0.114037,-2.97091e-05,0.0063305,0.102776
298,2.98,0.123121,0.000109612,0.00626284,0.112022
299,2.99,0.13172,0.000244007,0.00619526,0.120795
300,3,0.1398,0.000373319,0.00612831,0.129064
