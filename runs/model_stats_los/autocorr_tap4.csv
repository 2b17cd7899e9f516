lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.99901,-2.19004e-05,1.53441e-06,0.999013
2,0.02,0.996044,-4.3994e-05,6.1463e-06,0.996056
3,0.03,0.991111,-6.64752e-05,1.38237e-05,0.991137
4,0.04,0.984224,-8.9536e-05,2.45347e-05,0.984271
5,0.05,0.975405,-0.000113365,3.82346e-05,0.975478
6,0.06,0.964679,-0.000138146,5.48664e-05,0.964784
7,0.07,0.952078,-0.000164057,7.43611e-05,0.952221
8,0.08,0.93764,-0.000191269,9.66376e-05,0.937825
9,0.09,0.921407,-0.000219947,0.000121604,0.92164
10,0.1,0.903427,-0.000250245,0.000149156,0.903713
11,0.11,0.883753,-0.000282308,0.000179181,0.884096
12,0.12,0.862443,-0.00031627,0.000211554,0.862848
13,0.13,0.839559,-0.000352255,0.000246143,0.840031
14,0.14,0.81517,-0.000390372,0.000282805,0.815712
15,0.15,0.789346,-0.00043072,0.000321392,0.789962
16,0.16,0.762163,-0.00047338,0.000361744,0.762857
17,0.17,0.733701,-0.000518423,0.0004037,0.734474
18,0.18,0.704042,-0.000565901,0.000447088,0.704898
19,0.19,0.673273,-0.000615854,0.000491735,0.674215
20,0.2,0.641483,-0.000668304,0.000537462,0.642512
21,0.21,0.608765,-0.000723256,0.000584088,0.609882
22,0.22,0.575212,-0.000780701,0.000631427,0.576419
23,0.23,0.540921,-0.000840611,0.000679296,0.542219
24,0.24,0.505991,-0.000902942,0.000727508,0.50738
25,0.25,0.470522,-0.000967633,0.000775878,0.472001
26,0.26,0.434614,-0.00103461,0.000824223,0.436184
27,0.27,0.398371,-0.00110377,0.000872363,0.40003
28,0.28,0.361893,-0.001175,0.000920119,0.36364
29,0.29,0.325284,-0.00124819,0.000967319,0.327118
30,0.3,0.288646,-0.00132318,0.0010138,0.290564
31,0.31,0.252081,-0.00139982,0.00105939,0.254081
32,0.32,0.215691,-0.00147793,0.00110395,0.21777
33,0.33,0.179575,-0.00155733,0.00114733,0.18173
34,0.34,0.143833,-0.00163782,0.0011894,0.146059
35,0.35,0.10856,-0.00171918,0.00123003,0.110854
36,0.36,0.0738526,-0.00180118,0.00126911,0.0762101
37,0.37,0.0398023,-0.0018836,0.00130654,0.0422184
38,0.38,0.00649939,-0.00196617,0.00134224,0.0089689
39,0.39,-0.0259693,-0.00204865,0.00137612,-0.0234519
40,0.4,-0.05752,-0.00213077,0.00140814,-0.0549604
41,0.41,-0.0880723,-0.00221226,0.00143826,-0.0854766
42,0.42,-0.11755,-0.00229284,0.00146643,-0.114924
43,0.43,-0.145879,-0.00237222,0.00149267,-0.14323
44,0.44,-0.172992,-0.00245013,0.00151698,-0.170327
45,0.45,-0.198825,-0.00252628,0.00153937,-0.19615
46,0.46,-0.223317,-0.00260036,0.00155991,-0.22064
47,0.47,-0.246413,-0.00267211,0.00157866,-0.243742
48,0.48,-0.268064,-0.00274122,0.00159569,-0.265405
49,0.49,-0.288224,-0.00280741,0.00161111,-0.285585
50,0.5,-0.306852,-0.0028704,0.00162503,-0.304242
51,0.51,-0.323915,-0.00292992,0.0016376,-0.321341
52,0.52,-0.339381,-0.0029857,0.00164897,-0.336851
53,0.53,-0.353228,-0.00303747,0.00165932,-0.350749
54,0.54,-0.365435,-0.00308498,0.00166881,-0.363016
55,0.55,-0.37599,-0.00312799,0.00167766,-0.373639
56,0.56,-0.384884,-0.00316627,0.00168606,-0.382608
57,0.57,-0.392116,-0.00319961,0.00169424,-0.389923
58,0.58,-0.397686,-0.00322779,0.00170242,-0.395584
59,0.59,-0.401605,-0.00325063,0.00171081,-0.399601
60,0.6,-0.403885,-0.00326796,0.00171964,-0.401986
61,0.61,-0.404545,-0.00327962,0.00172913,-0.402759
62,0.62,-0.403609,-0.00328546,0.00173947,-0.401943
63,0.63,-0.401106,-0.00328538,0.00175087,-0.399566
64,0.64,-0.397069,-0.00327926,0.00176349,-0.395662
65,0.65,-0.391536,-0.00326703,0.00177749,-0.390269
66,0.66,-0.384552,-0.00324862,0.001793,-0.383429
67,0.67,-0.376163,-0.00322399,0.00181013,-0.375191
68,0.68,-0.366421,-0.00319313,0.00182894,-0.365605
69,0.69,-0.355381,-0.00315603,0.00184948,-0.354727
70,0.7,-0.343103,-0.00311273,0.00187178,-0.342615
71,0.71,-0.32965,-0.00306327,0.00189581,-0.329333
72,0.72,-0.315088,-0.00300771,0.00192152,-0.314945
73,0.73,-0.299487,-0.00294616,0.00194886,-0.299522
74,0.74,-0.282918,-0.00287871,0.00197773,-0.283135
75,0.75,-0.265457,-0.00280552,0.00200802,-0.265857
76,0.76,-0.24718,-0.00272673,0.0020396,-0.247766
77,0.77,-0.228166,-0.00264253,0.00207232,-0.228941
78,0.78,-0.208495,-0.00255312,0.00210603,-0.20946
79,0.79,-0.18825,-0.00245871,0.00214057,-0.189406
80,0.8,-0.167514,-0.00235955,0.00217579,-0.168862
81,0.81,-0.146371,-0.00225589,0.00221151,-0.14791
82,0.82,-0.124904,-0.00214802,0.00224758,-0.126636
83,0.83,-0.1032,-0.00203622,0.00228386,-0.105122
84,0.84,-0.0813415,-0.00192081,0.00232019,-0.0834541
85,0.85,-0.0594136,-0.00180212,0.00235645,-0.061715
86,0.86,-0.0374997,-0.00168049,0.00239252,-0.0399879
87,0.87,-0.0156824,-0.00155627,0.00242831,-0.0183552
88,0.88,0.00595715,-0.00142983,0.00246372,0.0031023
89,0.89,0.027339,-0.00130154,0.0024987,0.0243052
90,0.9,0.0483851,-0.0011718,0.00253319,0.0451758
91,0.91,0.0690196,-0.001041,0.00256718,0.0656384
92,0.92,0.0891686,-0.000909534,0.00260065,0.0856198
93,0.93,0.108761,-0.000777818,0.00263362,0.105049
94,0.94,0.127729,-0.000646261,0.00266612,0.123858
95,0.95,0.146006,-0.000515275,0.00269822,0.141982
96,0.96,0.163531,-0.000385275,0.00272998,0.159359
97,0.97,0.180244,-0.000256675,0.0027615,0.17593
98,0.98,0.196091,-0.000129885,0.00279289,0.19164
99,0.99,0.21102,-5.31294e-06,0.00282428,0.206438
100,1,0.224983,0.000116638,0.0028558,0.220277
101,1.01,0.237937,0.000235574,0.00288761,0.233113
102,1.02,0.249842,0.000351106,0.00291987,0.244907
103,1.03,0.260664,0.000462856,0.00295275,0.255625
104,1.04,0.270371,0.00057046,0.00298641,0.265234
105,1.05,0.278938,0.000673562,0.00302103,0.27371
106,1.06,0.286342,0.000771822,0.00305677,0.281031
107,1.07,0.292567,0.000864916,0.00309379,0.287179
108,1.08,0.297599,0.000952535,0.00313224,0.292142
109,1.09,0.30143,0.00103439,0.00317226,0.295911
110,1.1,0.304058,0.0011102,0.00321397,0.298483
111,1.11,0.305482,0.00117973,0.00325746,0.29986
112,1.12,0.305709,0.00124273,0.00330282,0.300046
113,1.13,0.304749,0.00129901,0.00335009,0.299051
114,1.14,0.302615,0.00134837,0.00339932,0.296891
115,1.15,0.299327,0.00139064,0.00345049,0.293582
116,1.16,0.294907,0.0014257,0.00350358,0.289149
117,1.17,0.289383,0.00145342,0.00355853,0.283617
118,1.18,0.282785,0.00147372,0.00361527,0.277018
119,1.19,0.275148,0.00148653,0.00367369,0.269386
120,1.2,0.266511,0.00149181,0.00373364,0.260759
121,1.21,0.256914,0.00148956,0.00379498,0.251178
122,1.22,0.246404,0.00147978,0.00385751,0.24069
123,1.23,0.235028,0.00146252,0.00392103,0.229341
124,1.24,0.222838,0.00143784,0.00398533,0.217182
125,1.25,0.209887,0.00140584,0.00405016,0.204268
126,1.26,0.196232,0.00136663,0.00411528,0.190653
127,1.27,0.181931,0.00132036,0.00418043,0.176397
128,1.28,0.167045,0.00126719,0.00424533,0.161559
129,1.29,0.151635,0.00120733,0.0043097,0.146201
130,1.3,0.135766,0.00114097,0.00437327,0.130387
131,1.31,0.119503,0.00106837,0.00443576,0.114182
132,1.32,0.102912,0.000989779,0.00449686,0.0976512
133,1.33,0.086059,0.000905485,0.00455632,0.0808611
134,1.34,0.0690122,0.000815788,0.00461385,0.0638788
135,1.35,0.0518389,0.000721008,0.00466917,0.0467717
136,1.36,0.0346066,0.000621484,0.00472202,0.0296069
137,1.37,0.0173827,0.000517572,0.00477215,0.0124514
138,1.38,0.000233809,0.00040964,0.00481931,-0.00462831
139,1.39,-0.0167739,0.000298075,0.00486327,-0.0215665
140,1.4,-0.0335756,0.000183271,0.0049038,-0.0382984
141,1.41,-0.0501075,6.56383e-05,0.0049407,-0.0547606
142,1.42,-0.0663073,-5.44067e-05,0.00497378,-0.0708912
143,1.43,-0.0821145,-0.000176438,0.00500285,-0.0866297
144,1.44,-0.0974705,-0.000300024,0.00502777,-0.101918
145,1.45,-0.112319,-0.000424728,0.00504839,-0.116699
146,1.46,-0.126605,-0.000550109,0.00506459,-0.13092
147,1.47,-0.140278,-0.000675724,0.00507627,-0.144529
148,1.48,-0.153289,-0.000801132,0.00508334,-0.157478
149,1.49,-0.165591,-0.000925893,0.00508575,-0.169719
150,1.5,-0.177142,-0.00104957,0.00508346,-0.181211
151,1.51,-0.187902,-0.00117172,0.00507646,-0.191915
152,1.52,-0.197834,-0.00129193,0.00506475,-0.201792
153,1.53,-0.206905,-0.00140978,0.00504838,-0.210811
154,1.54,-0.215085,-0.00152485,0.00502739,-0.218942
155,1.55,-0.22235,-0.00163675,0.00500187,-0.226159
156,1.56,-0.228676,-0.00174509,0.00497195,-0.23244
157,1.57,-0.234045,-0.0018495,0.00493774,-0.237766
158,1.58,-0.238443,-0.00194962,0.00489943,-0.242124
159,1.59,-0.241858,-0.0020451,0.00485722,-0.245501
160,1.6,-0.244284,-0.00213563,0.00481132,-0.247891
161,1.61,-0.245717,-0.0022209,0.00476199,-0.249291
162,1.62,-0.246159,-0.00230062,0.00470953,-0.249701
163,1.63,-0.245614,-0.00237452,0.00465426,-0.249127
164,1.64,-0.24409,-0.00244236,0.00459653,-0.247576
165,1.65,-0.2416,-0.00250393,0.00453673,-0.24506
166,1.66,-0.238159,-0.00255901,0.00447529,-0.241595
167,1.67,-0.233787,-0.00260743,0.00441265,-0.237201
168,1.68,-0.228506,-0.00264905,0.00434931,-0.231899
169,1.69,-0.222343,-0.00268373,0.00428579,-0.225716
170,1.7,-0.215328,-0.00271138,0.00422265,-0.218682
171,1.71,-0.207493,-0.00273191,0.00416046,-0.210828
172,1.72,-0.198873,-0.00274528,0.00409983,-0.202191
173,1.73,-0.189508,-0.00275146,0.00404139,-0.192808
174,1.74,-0.179438,-0.00275044,0.00398578,-0.18272
175,1.75,-0.168708,-0.00274226,0.00393365,-0.171971
176,1.76,-0.157362,-0.00272695,0.00388564,-0.160607
177,1.77,-0.14545,-0.0027046,0.00384239,-0.148675
178,1.78,-0.133021,-0.0026753,0.0038045,-0.136225
179,1.79,-0.120127,-0.00263917,0.00377253,-0.123308
180,1.8,-0.106822,-0.00259635,0.00374701,-0.109979
181,1.81,-0.0931594,-0.00254701,0.00372838,-0.09629
182,1.82,-0.0791958,-0.00249134,0.00371699,-0.0822977
183,1.83,-0.0649876,-0.00242954,0.00371313,-0.0680583
184,1.84,-0.0505921,-0.00236185,0.00371696,-0.0536286
185,1.85,-0.036067,-0.00228849,0.00372856,-0.039066
186,1.86,-0.02147,-0.00220974,0.00374786,-0.0244282
187,1.87,-0.00685907,-0.00212587,0.00377473,-0.00977272
188,1.88,0.00770814,-0.00203718,0.00380892,0.00484307
189,1.89,0.0221745,-0.00194396,0.00385007,0.0193623
190,1.9,0.0364836,-0.00184654,0.00389777,0.0337286
191,1.91,0.0505797,-0.00174525,0.00395152,0.0478868
192,1.92,0.0644085,-0.00164042,0.00401077,0.0617826
193,1.93,0.0779169,-0.0015324,0.00407493,0.0753629
194,1.94,0.091053,-0.00142153,0.00414338,0.0885765
195,1.95,0.103767,-0.00130818,0.00421548,0.101373
196,1.96,0.116011,-0.0011927,0.00429058,0.113706
197,1.97,0.127739,-0.00107545,0.00436805,0.125528
198,1.98,0.138907,-0.000956798,0.00444725,0.136796
199,1.99,0.149473,-0.000837093,0.00452756,0.147469
200,2,0.1594,-0.000716694,0.00460838,0.157507
201,2.01,0.16865,-0.000595952,0.00468913,0.166876
202,2.02,0.177191,-0.000475212,0.00476927,0.175541
203,2.03,0.184991,-0.000354811,0.00484827,0.183472
204,2.04,0.192025,-0.000235077,0.00492564,0.190642
205,2.05,0.198266,-0.000116329,0.00500092,0.197027
206,2.06,0.203695,1.12731e-06,0.00507367,0.202605
207,2.07,0.208293,0.000116998,0.0051435,0.207358
208,2.08,0.212046,0.000231003,0.00521002,0.211271
209,2.09,0.214942,0.00034288,0.0052729,0.214334
210,2.1,0.216975,0.000452379,0.00533182,0.216539
211,2.11,0.218138,0.00055927,0.00538652,0.217881
212,2.12,0.218433,0.00066334,0.00543673,0.218358
213,2.13,0.21786,0.000764397,0.00548225,0.217974
214,2.14,0.216426,0.000862267,0.00552289,0.216733
215,2.15,0.21414,0.000956795,0.00555849,0.214644
216,2.16,0.211015,0.00104785,0.00558893,0.21172
217,2.17,0.207065,0.00113532,0.00561412,0.207976
218,2.18,0.20231,0.00121912,0.005634,0.20343
219,2.19,0.196771,0.00129918,0.00564854,0.198104
220,2.2,0.190473,0.00137546,0.00565776,0.192023
221,2.21,0.183445,0.00144793,0.00566169,0.185212
222,2.22,0.175715,0.00151659,0.00566041,0.177703
223,2.23,0.167318,0.00158147,0.00565404,0.169529
224,2.24,0.158289,0.00164262,0.00564273,0.160723
225,2.25,0.148664,0.00170008,0.00562667,0.151323
226,2.26,0.138485,0.00175397,0.00560607,0.14137
227,2.27,0.127793,0.00180437,0.00558121,0.130903
228,2.28,0.116632,0.00185143,0.00555239,0.119967
229,2.29,0.105048,0.00189528,0.00551995,0.108607
230,2.3,0.0930861,0.00193609,0.00548428,0.0968681
231,2.31,0.0807958,0.00197405,0.00544581,0.0847989
232,2.32,0.0682258,0.00200936,0.00540501,0.0724479
233,2.33,0.0554265,0.00204224,0.00536237,0.0598648
234,2.34,0.0424485,0.0020729,0.00531844,0.0470997
235,2.35,0.0293431,0.00210161,0.0052738,0.0342036
236,2.36,0.0161619,0.00212861,0.00522907,0.0212276
237,2.37,0.00295667,0.00215417,0.00518489,0.00822284
238,2.38,-0.0102211,0.00217857,0.00514192,-0.00475955
239,2.39,-0.0233201,0.00220209,0.00510085,-0.0176688
240,2.4,-0.0362896,0.00222502,0.00506237,-0.0304545
241,2.41,-0.0490796,0.00224767,0.00502718,-0.0430671
242,2.42,-0.0616409,0.00227032,0.00499596,-0.0554579
243,2.43,-0.0739253,0.00229328,0.00496937,-0.0675792
244,2.44,-0.0858861,0.00231686,0.00494804,-0.0793845
245,2.45,-0.0974778,0.00234136,0.00493256,-0.0908289
246,2.46,-0.108657,0.00236707,0.00492344,-0.101869
247,2.47,-0.119381,0.0023943,0.00492112,-0.112463
248,2.48,-0.12961,0.00242332,0.00492596,-0.122571
249,2.49,-0.139307,0.00245443,0.00493823,-0.132156
250,2.5,-0.148434,0.00248789,0.00495808,-0.141182
251,2.51,-0.15696,0.00252397,0.00498557,-0.149616
252,2.52,-0.164852,0.00256293,0.00502064,-0.157427
253,2.53,-0.172083,0.002605,0.00506312,-0.164587
254,2.54,-0.178627,0.0026504,0.00511276,-0.17107
255,2.55,-0.184461,0.00269935,0.00516918,-0.176855
256,2.56,-0.189565,0.00275204,0.00523194,-0.18192
257,2.57,-0.193921,0.00280865,0.00530052,-0.186248
258,2.58,-0.197515,0.00286933,0.00537434,-0.189826
259,2.59,-0.200337,0.00293421,0.00545275,-0.192643
260,2.6,-0.202378,0.00300342,0.00553509,-0.19469
261,2.61,-0.203633,0.00307704,0.00562066,-0.195962
262,2.62,-0.204099,0.00315515,0.00570874,-0.196458
263,2.63,-0.203779,0.0032378,0.0057986,-0.196178
264,2.64,-0.202676,0.00332502,0.00588952,-0.195126
265,2.65,-0.200798,0.00341679,0.00598079,-0.193309
266,2.66,-0.198154,0.00351311,0.0060717,-0.190738
267,2.67,-0.194757,0.00361393,0.00616158,-0.187425
268,2.68,-0.190625,0.00371916,0.00624976,-0.183386
269,2.69,-0.185774,0.00382872,0.00633563,-0.17864
270,2.7,-0.180228,0.00394249,0.00641857,-0.173208
271,2.71,-0.17401,0.00406032,0.00649802,-0.167114
272,2.72,-0.167146,0.00418203,0.00657346,-0.160383
273,2.73,-0.159666,0.00430745,0.00664437,-0.153046
274,2.74,-0.151602,0.00443634,0.00671032,-0.145132
275,2.75,-0.142986,0.00456848,0.00677086,-0.136676
276,2.76,-0.133855,0.0047036,0.00682563,-0.127712
277,2.77,-0.124245,0.00484143,0.00687427,-0.118277
278,2.78,-0.114196,0.00498165,0.00691649,-0.10841
279,2.79,-0.103749,0.00512396,0.00695202,-0.0981519
280,2.8,-0.0929465,0.00526802,0.00698063,-0.0875435
281,2.81,-0.0818309,0.00541346,0.00700216,-0.0766281
282,2.82,-0.0704471,0.00555993,0.00701645,-0.0654496
283,2.83,-0.0588404,0.00570705,0.00702341,-0.0540528
284,2.84,-0.047057,0.0058544,0.00702299,-0.0424832
285,2.85,-0.0351433,0.00600159,0.00701516,-0.030787
286,2.86,-0.0231464,0.00614821,0.00699997,-0.0190104
287,2.87,-0.0111134,0.00629382,0.00697747,-0.00720005
288,2.88,0.000908694,0.00643801,0.00694778,0.0045976
289,2.89,0.012873,0.00658032,0.00691106,0.0163362
290,2.9,0.024733,0.00672034,0.00686751,0.02797
291,2.91,0.0364429,0.00685762,0.00681736,0.0394535
292,2.92,0.0479573,0.00699171,0.0067609,0.0507421
293,2.93,0.0592322,0.0071222,0.00669847,0.0617923
294,2.94,0.0702242,0.00724864,0.00663042,0.0725613
295,2.95,0.0808915,0.00737062,0.00655717,0.0830079
296,2.96,0.0911936,0.00748771,0.00647917,0.0930921
297,2.97,0.101091,0.00759951,0.00639691,0.102776
298,2.98,0.110548,0.00770562,0.00631093,0.112022
299,2.99,0.119528,0.00780567,0.0062218,0.120795
300,3,0.127997,0.00789928,0.00613012,0.129064
