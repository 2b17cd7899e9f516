lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.999013,-2.32874e-06,1.43373e-06,0.999013
2,0.02,0.996055,-4.6219e-06,5.70779e-06,0.996056
3,0.03,0.991134,-6.8403e-06,1.28201e-05,0.991137
4,0.04,0.984266,-8.94455e-06,2.27429e-05,0.984271
5,0.05,0.975469,-1.08947e-05,3.54376e-05,0.975478
6,0.06,0.964772,-1.26504e-05,5.08549e-05,0.964784
7,0.07,0.952204,-1.41706e-05,6.89351e-05,0.952221
8,0.08,0.937804,-1.54132e-05,8.96082e-05,0.937825
9,0.09,0.921614,-1.63356e-05,0.000112795,0.92164
10,0.1,0.903681,-1.68941e-05,0.000138406,0.903713
11,0.11,0.884059,-1.70439e-05,0.000166345,0.884096
12,0.12,0.862806,-1.67392e-05,0.000196505,0.862848
13,0.13,0.839983,-1.59329e-05,0.000228773,0.840031
14,0.14,0.815658,-1.45769e-05,0.000263029,0.815712
15,0.15,0.789902,-1.2622e-05,0.000299146,0.789962
16,0.16,0.762792,-1.00176e-05,0.000336993,0.762857
17,0.17,0.734405,-6.71209e-06,0.000376432,0.734474
18,0.18,0.704825,-2.6529e-06,0.000417322,0.704898
19,0.19,0.674137,2.21374e-06,0.00045952,0.674215
20,0.2,0.642432,7.94238e-06,0.00050288,0.642512
21,0.21,0.609801,1.45884e-05,0.000547254,0.609882
22,0.22,0.576337,2.2208e-05,0.000592495,0.576419
23,0.23,0.542138,3.08577e-05,0.000638454,0.542219
24,0.24,0.507302,4.05943e-05,0.000684987,0.50738
25,0.25,0.471928,5.14751e-05,0.000731949,0.472001
26,0.26,0.436117,6.3557e-05,0.0007792,0.436184
27,0.27,0.39997,7.68967e-05,0.000826604,0.40003
28,0.28,0.363591,9.15503e-05,0.00087403,0.36364
29,0.29,0.327081,0.000107573,0.000921354,0.327118
30,0.3,0.290542,0.000125019,0.000968458,0.290564
31,0.31,0.254077,0.000143942,0.00101523,0.254081
32,0.32,0.217786,0.000164391,0.00106157,0.21777
33,0.33,0.181768,0.000186416,0.00110739,0.18173
34,0.34,0.146124,0.000210063,0.0011526,0.146059
35,0.35,0.110948,0.000235377,0.00119714,0.110854
36,0.36,0.0763355,0.000262397,0.00124093,0.0762101
37,0.37,0.0423791,0.00029116,0.00128395,0.0422184
38,0.38,0.00916826,0.000321701,0.00132613,0.0089689
39,0.39,-0.0232104,0.000354047,0.00136748,-0.0234519
40,0.4,-0.0546733,0.000388223,0.00140796,-0.0549604
41,0.41,-0.0851403,0.000424248,0.00144759,-0.0854766
42,0.42,-0.114535,0.000462137,0.00148637,-0.114924
43,0.43,-0.142785,0.000501898,0.00152433,-0.14323
44,0.44,-0.169822,0.000543532,0.0015615,-0.170327
45,0.45,-0.195581,0.000587037,0.00159794,-0.19615
46,0.46,-0.220004,0.000632402,0.0016337,-0.22064
47,0.47,-0.243034,0.000679608,0.00166884,-0.243742
48,0.48,-0.264623,0.000728631,0.00170344,-0.265405
49,0.49,-0.284725,0.000779439,0.00173758,-0.285585
50,0.5,-0.303301,0.000831992,0.00177134,-0.304242
51,0.51,-0.320314,0.000886241,0.0018048,-0.321341
52,0.52,-0.335736,0.000942131,0.00183807,-0.336851
53,0.53,-0.349543,0.000999598,0.00187122,-0.350749
54,0.54,-0.361715,0.00105857,0.00190435,-0.363016
55,0.55,-0.37224,0.00111896,0.00193753,-0.373639
56,0.56,-0.38111,0.00118069,0.00197085,-0.382608
57,0.57,-0.388321,0.00124365,0.00200436,-0.389923
58,0.58,-0.393877,0.00130773,0.00203814,-0.395584
59,0.59,-0.397787,0.00137284,0.00207222,-0.399601
60,0.6,-0.400063,0.00143883,0.00210665,-0.401986
61,0.61,-0.400724,0.00150558,0.00214144,-0.402759
62,0.62,-0.399795,0.00157294,0.00217661,-0.401943
63,0.63,-0.397304,0.00164078,0.00221215,-0.399566
64,0.64,-0.393284,0.00170894,0.00224805,-0.395662
65,0.65,-0.387775,0.00177725,0.00228426,-0.390269
66,0.66,-0.38082,0.00184555,0.00232073,-0.383429
67,0.67,-0.372465,0.00191366,0.00235741,-0.375191
68,0.68,-0.362763,0.00198139,0.00239423,-0.365605
69,0.69,-0.351769,0.00204857,0.00243109,-0.354727
70,0.7,-0.339542,0.002115,0.0024679,-0.342615
71,0.71,-0.326145,0.00218049,0.00250456,-0.329333
72,0.72,-0.311645,0.00224483,0.00254095,-0.314945
73,0.73,-0.296111,0.00230782,0.00257697,-0.299522
74,0.74,-0.279615,0.00236926,0.00261249,-0.283135
75,0.75,-0.262231,0.00242894,0.00264739,-0.265857
76,0.76,-0.244036,0.00248664,0.00268156,-0.247766
77,0.77,-0.22511,0.00254216,0.00271489,-0.228941
78,0.78,-0.205533,0.00259529,0.00274726,-0.20946
79,0.79,-0.185386,0.00264583,0.00277858,-0.189406
80,0.8,-0.164752,0.00269356,0.00280876,-0.168862
81,0.81,-0.143717,0.00273828,0.0028377,-0.14791
82,0.82,-0.122362,0.00277979,0.00286536,-0.126636
83,0.83,-0.100775,0.0028179,0.00289167,-0.105122
84,0.84,-0.0790377,0.00285242,0.00291661,-0.0834541
85,0.85,-0.0572355,0.00288316,0.00294015,-0.061715
86,0.86,-0.0354515,0.00290994,0.00296231,-0.0399879
87,0.87,-0.0137682,0.0029326,0.0029831,-0.0183552
88,0.88,0.00773321,0.00295097,0.00300258,0.0031023
89,0.89,0.0289731,0.0029649,0.00302083,0.0243052
90,0.9,0.0498735,0.00297425,0.00303793,0.0451758
91,0.91,0.0703585,0.00297889,0.00305402,0.0656384
92,0.92,0.0903547,0.0029787,0.00306924,0.0856198
93,0.93,0.109791,0.00297357,0.00308376,0.105049
94,0.94,0.128599,0.00296341,0.0030978,0.123858
95,0.95,0.146714,0.00294815,0.00311156,0.141982
96,0.96,0.164073,0.00292771,0.00312531,0.159359
97,0.97,0.180618,0.00290204,0.0031393,0.17593
98,0.98,0.196294,0.00287111,0.00315382,0.19164
99,0.99,0.211049,0.00283491,0.00316917,0.206438
100,1,0.224837,0.00279342,0.00318567,0.220277
101,1.01,0.237613,0.00274667,0.00320363,0.233113
102,1.02,0.249338,0.00269468,0.00322338,0.244907
103,1.03,0.259978,0.0026375,0.00324523,0.255625
104,1.04,0.269502,0.00257521,0.00326949,0.265234
105,1.05,0.277884,0.00250787,0.00329645,0.27371
106,1.06,0.285102,0.0024356,0.00332638,0.281031
107,1.07,0.291139,0.00235851,0.00335953,0.287179
108,1.08,0.295983,0.00227675,0.0033961,0.292142
109,1.09,0.299625,0.00219046,0.00343628,0.295911
110,1.1,0.302063,0.00209982,0.00348019,0.298483
111,1.11,0.303298,0.00200501,0.00352791,0.29986
112,1.12,0.303335,0.00190625,0.0035795,0.300046
113,1.13,0.302184,0.00180375,0.00363494,0.299051
114,1.14,0.299861,0.00169775,0.00369418,0.296891
115,1.15,0.296385,0.0015885,0.0037571,0.293582
116,1.16,0.291777,0.00147628,0.00382358,0.289149
117,1.17,0.286066,0.00136136,0.00389341,0.283617
118,1.18,0.279282,0.00124403,0.00396636,0.277018
119,1.19,0.271461,0.00112461,0.00404219,0.269386
120,1.2,0.262641,0.00100341,0.00412058,0.260759
121,1.21,0.252864,0.000880758,0.00420123,0.251178
122,1.22,0.242176,0.000756992,0.00428379,0.24069
123,1.23,0.230625,0.000632459,0.0043679,0.229341
124,1.24,0.218263,0.000507512,0.00445318,0.217182
125,1.25,0.205143,0.000382509,0.00453926,0.204268
126,1.26,0.191322,0.000257815,0.00462574,0.190653
127,1.27,0.176859,0.000133797,0.00471223,0.176397
128,1.28,0.161815,1.08248e-05,0.00479834,0.161559
129,1.29,0.146252,-0.000110731,0.00488367,0.146201
130,1.3,0.130234,-0.000230499,0.00496784,0.130387
131,1.31,0.113828,-0.000348111,0.00505047,0.114182
132,1.32,0.0970982,-0.000463201,0.00513118,0.0976512
133,1.33,0.0801131,-0.000575408,0.00520963,0.0808611
134,1.34,0.0629399,-0.000684376,0.00528546,0.0638788
135,1.35,0.0456466,-0.000789758,0.00535834,0.0467717
136,1.36,0.028301,-0.000891213,0.00542796,0.0296069
137,1.37,0.0109708,-0.000988412,0.00549402,0.0124514
138,1.38,-0.00627693,-0.00108104,0.00555622,-0.00462831
139,1.39,-0.0233759,-0.00116878,0.00561432,-0.0215665
140,1.4,-0.0402607,-0.00125135,0.00566806,-0.0382984
141,1.41,-0.0568673,-0.00132848,0.00571722,-0.0547606
142,1.42,-0.0731332,-0.00139989,0.0057616,-0.0708912
143,1.43,-0.0889974,-0.00146535,0.00580102,-0.0866297
144,1.44,-0.104401,-0.00152464,0.00583532,-0.101918
145,1.45,-0.119287,-0.00157755,0.00586436,-0.116699
146,1.46,-0.133602,-0.00162389,0.00588804,-0.13092
147,1.47,-0.147293,-0.00166351,0.00590627,-0.144529
148,1.48,-0.16031,-0.00169627,0.00591899,-0.157478
149,1.49,-0.172609,-0.00172206,0.00592616,-0.169719
150,1.5,-0.184145,-0.00174077,0.00592777,-0.181211
151,1.51,-0.194879,-0.00175235,0.00592384,-0.191915
152,1.52,-0.204773,-0.00175675,0.00591442,-0.201792
153,1.53,-0.213794,-0.00175396,0.00589956,-0.210811
154,1.54,-0.221913,-0.00174399,0.00587938,-0.218942
155,1.55,-0.229104,-0.00172688,0.005854,-0.226159
156,1.56,-0.235344,-0.0017027,0.00582357,-0.23244
157,1.57,-0.240614,-0.00167153,0.00578828,-0.237766
158,1.58,-0.244899,-0.00163349,0.00574834,-0.242124
159,1.59,-0.248189,-0.00158873,0.00570398,-0.245501
160,1.6,-0.250477,-0.00153742,0.00565549,-0.247891
161,1.61,-0.25176,-0.00147976,0.00560316,-0.249291
162,1.62,-0.252037,-0.00141597,0.00554732,-0.249701
163,1.63,-0.251314,-0.00134629,0.00548832,-0.249127
164,1.64,-0.2496,-0.00127101,0.00542657,-0.247576
165,1.65,-0.246905,-0.00119041,0.00536247,-0.24506
166,1.66,-0.243247,-0.00110482,0.00529646,-0.241595
167,1.67,-0.238644,-0.00101458,0.00522903,-0.237201
168,1.68,-0.23312,-0.000920046,0.00516066,-0.231899
169,1.69,-0.226701,-0.000821606,0.00509187,-0.225716
170,1.7,-0.219416,-0.000719658,0.0050232,-0.218682
171,1.71,-0.211299,-0.000614621,0.00495522,-0.210828
172,1.72,-0.202385,-0.000506927,0.00488849,-0.202191
173,1.73,-0.192712,-0.000397025,0.0048236,-0.192808
174,1.74,-0.182324,-0.000285375,0.00476111,-0.18272
175,1.75,-0.171263,-0.000172448,0.00470162,-0.171971
176,1.76,-0.159575,-5.87261e-05,0.00464569,-0.160607
177,1.77,-0.147309,5.53024e-05,0.00459387,-0.148675
178,1.78,-0.134517,0.000169143,0.00454666,-0.136225
179,1.79,-0.121248,0.000282296,0.00450456,-0.123308
180,1.8,-0.107559,0.000394262,0.00446798,-0.109979
181,1.81,-0.093503,0.000504539,0.00443729,-0.09629
182,1.82,-0.0791369,0.000612628,0.0044128,-0.0822977
183,1.83,-0.0645177,0.000718033,0.00439472,-0.0680583
184,1.84,-0.0497032,0.000820264,0.00438321,-0.0536286
185,1.85,-0.0347516,0.000918839,0.00437831,-0.039066
186,1.86,-0.0197215,0.00101329,0.00438,-0.0244282
187,1.87,-0.00467119,0.00110314,0.00438814,-0.00977272
188,1.88,0.010341,0.00118796,0.00440255,0.00484307
189,1.89,0.0252572,0.00126731,0.00442294,0.0193623
190,1.9,0.0400205,0.00134077,0.00444895,0.0337286
191,1.91,0.0545744,0.00140796,0.00448016,0.0478868
192,1.92,0.0688638,0.00146849,0.00451612,0.0617826
193,1.93,0.0828349,0.00152201,0.00455631,0.0753629
194,1.94,0.0964353,0.0015682,0.00460018,0.0885765
195,1.95,0.109614,0.00160676,0.00464717,0.101373
196,1.96,0.122323,0.00163741,0.00469671,0.113706
197,1.97,0.134515,0.0016599,0.00474821,0.125528
198,1.98,0.146145,0.00167403,0.0048011,0.136796
199,1.99,0.157172,0.00167961,0.00485481,0.147469
200,2,0.167556,0.00167649,0.00490879,0.157507
201,2.01,0.177259,0.00166455,0.0049625,0.166876
202,2.02,0.186248,0.00164371,0.00501546,0.175541
203,2.03,0.194492,0.00161393,0.00506717,0.183472
204,2.04,0.201962,0.0015752,0.00511719,0.190642
205,2.05,0.208633,0.00152754,0.00516511,0.197027
206,2.06,0.214484,0.00147102,0.00521054,0.202605
207,2.07,0.219495,0.00140575,0.00525315,0.207358
208,2.08,0.223653,0.00133185,0.00529261,0.211271
209,2.09,0.226943,0.0012495,0.00532866,0.214334
210,2.1,0.22936,0.00115893,0.00536106,0.216539
211,2.11,0.230896,0.00106039,0.00538962,0.217881
212,2.12,0.231551,0.000954152,0.00541416,0.218358
213,2.13,0.231326,0.000840553,0.00543457,0.217974
214,2.14,0.230227,0.000719951,0.00545076,0.216733
215,2.15,0.228262,0.000592741,0.00546269,0.214644
216,2.16,0.225442,0.000459351,0.00547036,0.21172
217,2.17,0.221784,0.000320243,0.0054738,0.207976
218,2.18,0.217305,0.000175909,0.00547308,0.20343
219,2.19,0.212027,2.68713e-05,0.00546831,0.198104
220,2.2,0.205973,-0.00012632,0.00545966,0.192023
221,2.21,0.199172,-0.000283086,0.00544732,0.185212
222,2.22,0.191653,-0.000442826,0.00543152,0.177703
223,2.23,0.183448,-0.000604915,0.00541254,0.169529
224,2.24,0.174594,-0.000768705,0.0053907,0.160723
225,2.25,0.165127,-0.000933533,0.00536635,0.151323
226,2.26,0.155087,-0.00109872,0.00533988,0.14137
227,2.27,0.144516,-0.00126356,0.00531172,0.130903
228,2.28,0.133457,-0.00142735,0.00528234,0.119967
229,2.29,0.121956,-0.00158938,0.00525223,0.108607
230,2.3,0.11006,-0.00174891,0.00522191,0.0968681
231,2.31,0.0978169,-0.00190522,0.00519192,0.0847989
232,2.32,0.0852755,-0.00205758,0.00516284,0.0724479
233,2.33,0.0724862,-0.00220526,0.00513524,0.0598648
234,2.34,0.0595001,-0.00234753,0.00510969,0.0470997
235,2.35,0.0463685,-0.00248366,0.00508677,0.0342036
236,2.36,0.0331434,-0.00261296,0.00506705,0.0212276
237,2.37,0.0198766,-0.00273471,0.00505105,0.00822284
238,2.38,0.00661996,-0.00284824,0.0050393,-0.00475955
239,2.39,-0.00657479,-0.00295287,0.00503225,-0.0176688
240,2.4,-0.0196566,-0.00304795,0.00503031,-0.0304545
241,2.41,-0.0325749,-0.00313286,0.00503381,-0.0430671
242,2.42,-0.0452802,-0.003207,0.00504304,-0.0554579
243,2.43,-0.0577238,-0.00326979,0.00505818,-0.0675792
244,2.44,-0.0698584,-0.00332069,0.00507933,-0.0793845
245,2.45,-0.081638,-0.00335919,0.00510651,-0.0908289
246,2.46,-0.0930183,-0.00338481,0.00513966,-0.101869
247,2.47,-0.103957,-0.00339711,0.00517859,-0.112463
248,2.48,-0.114412,-0.00339569,0.00522308,-0.122571
249,2.49,-0.124346,-0.00338018,0.00527278,-0.132156
250,2.5,-0.133723,-0.00335027,0.00532731,-0.141182
251,2.51,-0.142507,-0.0033057,0.00538619,-0.149616
252,2.52,-0.150668,-0.00324622,0.00544891,-0.157427
253,2.53,-0.158176,-0.00317166,0.0055149,-0.164587
254,2.54,-0.165004,-0.00308188,0.00558357,-0.17107
255,2.55,-0.171129,-0.00297682,0.00565427,-0.176855
256,2.56,-0.176531,-0.00285643,0.00572637,-0.18192
257,2.57,-0.18119,-0.00272073,0.00579921,-0.186248
258,2.58,-0.185092,-0.00256981,0.00587212,-0.189826
259,2.59,-0.188226,-0.00240378,0.00594445,-0.192643
260,2.6,-0.190581,-0.00222283,0.00601556,-0.19469
261,2.61,-0.192152,-0.00202718,0.00608482,-0.195962
262,2.62,-0.192937,-0.00181713,0.00615161,-0.196458
263,2.63,-0.192936,-0.001593,0.00621537,-0.196178
264,2.64,-0.192151,-0.00135518,0.00627552,-0.195126
265,2.65,-0.19059,-0.00110412,0.00633155,-0.193309
266,2.66,-0.188261,-0.000840313,0.00638297,-0.190738
267,2.67,-0.185178,-0.000564288,0.00642933,-0.187425
268,2.68,-0.181355,-0.000276638,0.00647022,-0.183386
269,2.69,-0.17681,2.20022e-05,0.00650527,-0.17864
270,2.7,-0.171564,0.000330952,0.00653415,-0.173208
271,2.71,-0.165641,0.000649488,0.00655658,-0.167114
272,2.72,-0.159066,0.000976845,0.00657232,-0.160383
273,2.73,-0.151869,0.00131222,0.00658119,-0.153046
274,2.74,-0.14408,0.00165477,0.00658307,-0.145132
275,2.75,-0.135731,0.00200362,0.00657786,-0.136676
276,2.76,-0.126859,0.00235786,0.00656553,-0.127712
277,2.77,-0.117499,0.00271655,0.00654613,-0.118277
278,2.78,-0.107691,0.00307874,0.00651973,-0.10841
279,2.79,-0.0974755,0.00344343,0.00648648,-0.0981519
280,2.8,-0.0868934,0.00380961,0.0064466,-0.0875435
281,2.81,-0.0759881,0.00417626,0.00640034,-0.0766281
282,2.82,-0.0648037,0.00454233,0.00634807,-0.0654496
283,2.83,-0.0533855,0.00490679,0.00629018,-0.0540528
284,2.84,-0.0417792,0.00526857,0.00622714,-0.0424832
285,2.85,-0.0300311,0.0056266,0.00615952,-0.030787
286,2.86,-0.0181882,0.00597983,0.00608792,-0.0190104
287,2.87,-0.00629741,0.0063272,0.00601306,-0.00720005
288,2.88,0.00559429,0.00666765,0.00593569,0.0045976
289,2.89,0.01744,0.00700014,0.00585666,0.0163362
290,2.9,0.0291933,0.00732364,0.00577689,0.02797
291,2.91,0.0408082,0.00763714,0.00569735,0.0394535
292,2.92,0.0522394,0.00793966,0.00561909,0.0507421
293,2.93,0.0634425,0.00823022,0.0055432,0.0617923
294,2.94,0.0743742,0.00850788,0.00547081,0.0725613
295,2.95,0.0849923,0.00877174,0.00540308,0.0830079
296,2.96,0.0952562,0.00902092,0.00534117,0.0930921
297,2.97,0.105127,0.00925459,0.00528623,0.102776
298,2.98,0.114566,0.00947196,0.00523935,0.112022
299,2.99,0.123538,0.00967226,0.00520157,0.120795
300,3,0.13201,0.0098548,0.00517379,0.129064
