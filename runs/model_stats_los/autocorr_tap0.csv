lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.999013,-3.25374e-05,1.48072e-06,0.999013
2,0.02,0.996054,-6.50814e-05,5.77357e-06,0.996056
3,0.03,0.991131,-9.76478e-05,1.28766e-05,0.991137
4,0.04,0.984261,-0.000130252,2.27647e-05,0.984271
5,0.05,0.975462,-0.00016291,3.54026e-05,0.975478
6,0.06,0.964761,-0.000195637,5.07458e-05,0.964784
7,0.07,0.95219,-0.000228447,6.87399e-05,0.952221
8,0.08,0.937785,-0.000261355,8.93218e-05,0.937825
9,0.09,0.921589,-0.000294375,0.000112419,0.92164
10,0.1,0.90365,-0.000327521,0.000137952,0.903713
11,0.11,0.884021,-0.000360805,0.000165832,0.884096
12,0.12,0.862759,-0.000394239,0.000195963,0.862848
13,0.13,0.839927,-0.000427835,0.000228241,0.840031
14,0.14,0.815591,-0.000461603,0.000262559,0.815712
15,0.15,0.789824,-0.000495553,0.000298799,0.789962
16,0.16,0.7627,-0.000529695,0.000336842,0.762857
17,0.17,0.734298,-0.000564035,0.000376563,0.734474
18,0.18,0.704702,-0.00059858,0.000417832,0.704898
19,0.19,0.673997,-0.000633337,0.000460518,0.674215
20,0.2,0.642272,-0.000668309,0.000504485,0.642512
21,0.21,0.609619,-0.000703502,0.000549597,0.609882
22,0.22,0.576131,-0.000738916,0.000595717,0.576419
23,0.23,0.541907,-0.000774553,0.000642706,0.542219
24,0.24,0.507042,-0.000810413,0.000690428,0.50738
25,0.25,0.471638,-0.000846494,0.000738747,0.472001
26,0.26,0.435794,-0.000882794,0.000787529,0.436184
27,0.27,0.399613,-0.000919309,0.000836643,0.40003
28,0.28,0.363196,-0.000956034,0.000885963,0.36364
29,0.29,0.326645,-0.000992962,0.000935367,0.327118
30,0.3,0.290064,-0.00103009,0.000984736,0.290564
31,0.31,0.253553,-0.00106739,0.00103396,0.254081
32,0.32,0.217213,-0.00110488,0.00108293,0.21777
33,0.33,0.181144,-0.00114253,0.00113156,0.18173
34,0.34,0.145445,-0.00118032,0.00117975,0.146059
35,0.35,0.110212,-0.00121826,0.00122742,0.110854
36,0.36,0.0755401,-0.00125631,0.00127451,0.0762101
37,0.37,0.0415209,-0.00129447,0.00132094,0.0422184
38,0.38,0.00824435,-0.0013327,0.00136667,0.0089689
39,0.39,-0.0242028,-0.00137101,0.00141165,-0.0234519
40,0.4,-0.0557369,-0.00140935,0.00145586,-0.0549604
41,0.41,-0.0862779,-0.00144772,0.00149926,-0.0854766
42,0.42,-0.115749,-0.00148608,0.00154186,-0.114924
43,0.43,-0.144078,-0.00152442,0.00158365,-0.14323
44,0.44,-0.171197,-0.0015627,0.00162464,-0.170327
45,0.45,-0.19704,-0.00160089,0.00166486,-0.19615
46,0.46,-0.221548,-0.00163898,0.00170434,-0.22064
47,0.47,-0.244667,-0.00167693,0.00174311,-0.243742
48,0.48,-0.266346,-0.00171471,0.00178123,-0.265405
49,0.49,-0.286539,-0.00175228,0.00181875,-0.285585
50,0.5,-0.305207,-0.00178962,0.00185575,-0.304242
51,0.51,-0.322315,-0.00182669,0.00189229,-0.321341
52,0.52,-0.337832,-0.00186346,0.00192846,-0.336851
53,0.53,-0.351735,-0.00189988,0.00196433,-0.350749
54,0.54,-0.364004,-0.00193592,0.00199999,-0.363016
55,0.55,-0.374626,-0.00197155,0.00203554,-0.373639
56,0.56,-0.383592,-0.00200672,0.00207105,-0.382608
57,0.57,-0.3909,-0.0020414,0.00210662,-0.389923
58,0.58,-0.396552,-0.00207553,0.00214234,-0.395584
59,0.59,-0.400556,-0.00210909,0.00217829,-0.399601
60,0.6,-0.402926,-0.00214202,0.00221454,-0.401986
61,0.61,-0.403679,-0.00217428,0.00225118,-0.402759
62,0.62,-0.40284,-0.00220583,0.00228827,-0.401943
63,0.63,-0.400437,-0.00223661,0.00232588,-0.399566
64,0.64,-0.396503,-0.00226659,0.00236405,-0.395662
65,0.65,-0.391076,-0.00229571,0.00240284,-0.390269
66,0.66,-0.384199,-0.00232393,0.00244227,-0.383429
67,0.67,-0.37592,-0.00235118,0.00248238,-0.375191
68,0.68,-0.366289,-0.00237744,0.00252319,-0.365605
69,0.69,-0.355361,-0.00240263,0.0025647,-0.354727
70,0.7,-0.343196,-0.0024267,0.00260692,-0.342615
71,0.71,-0.329856,-0.00244962,0.00264984,-0.329333
72,0.72,-0.315408,-0.0024713,0.00269345,-0.314945
73,0.73,-0.299919,-0.00249172,0.00273772,-0.299522
74,0.74,-0.283462,-0.00251079,0.00278263,-0.283135
75,0.75,-0.266112,-0.00252848,0.00282815,-0.265857
76,0.76,-0.247943,-0.00254471,0.00287425,-0.247766
77,0.77,-0.229036,-0.00255943,0.00292088,-0.228941
78,0.78,-0.209471,-0.00257259,0.00296801,-0.20946
79,0.79,-0.189328,-0.00258411,0.00301559,-0.189406
80,0.8,-0.168691,-0.00259394,0.00306358,-0.168862
81,0.81,-0.147643,-0.00260201,0.00311195,-0.14791
82,0.82,-0.126269,-0.00260827,0.00316065,-0.126636
83,0.83,-0.104652,-0.00261265,0.00320965,-0.105122
84,0.84,-0.0828771,-0.00261509,0.00325892,-0.0834541
85,0.85,-0.0610282,-0.00261551,0.00330841,-0.061715
86,0.86,-0.0391885,-0.00261387,0.00335812,-0.0399879
87,0.87,-0.0174402,-0.00261009,0.003408,-0.0183552
88,0.88,0.00413556,-0.00260411,0.00345805,0.0031023
89,0.89,0.0254591,-0.00259586,0.00350826,0.0243052
90,0.9,0.0464527,-0.00258528,0.0035586,0.0451758
91,0.91,0.0670404,-0.00257231,0.00360908,0.0656384
92,0.92,0.0871486,-0.00255688,0.00365969,0.0856198
93,0.93,0.106706,-0.00253893,0.00371044,0.105049
94,0.94,0.125645,-0.00251839,0.00376132,0.123858
95,0.95,0.1439,-0.00249521,0.00381234,0.141982
96,0.96,0.161409,-0.00246933,0.0038635,0.159359
97,0.97,0.178112,-0.00244067,0.00391482,0.17593
98,0.98,0.193955,-0.00240919,0.0039663,0.19164
99,0.99,0.208886,-0.00237483,0.00401794,0.206438
100,1,0.222857,-0.00233753,0.00406974,0.220277
101,1.01,0.235825,-0.00229724,0.00412171,0.233113
102,1.02,0.24775,-0.00225392,0.00417383,0.244907
103,1.03,0.258598,-0.0022075,0.0042261,0.255625
104,1.04,0.268336,-0.00215795,0.0042785,0.265234
105,1.05,0.276939,-0.00210522,0.004331,0.27371
106,1.06,0.284384,-0.00204927,0.00438358,0.281031
107,1.07,0.290655,-0.00199006,0.00443619,0.287179
108,1.08,0.295737,-0.00192757,0.00448879,0.292142
109,1.09,0.299623,-0.00186176,0.00454133,0.295911
110,1.1,0.302309,-0.00179262,0.00459373,0.298483
111,1.11,0.303796,-0.0017201,0.00464592,0.29986
112,1.12,0.304088,-0.00164421,0.00469782,0.300046
113,1.13,0.303196,-0.00156493,0.00474933,0.299051
114,1.14,0.301133,-0.00148226,0.00480035,0.296891
115,1.15,0.297917,-0.00139619,0.00485077,0.293582
116,1.16,0.293572,-0.00130672,0.00490047,0.289149
117,1.17,0.288124,-0.00121388,0.00494933,0.283617
118,1.18,0.281603,-0.00111767,0.00499722,0.277018
119,1.19,0.274043,-0.00101812,0.00504399,0.269386
120,1.2,0.265482,-0.000915267,0.00508951,0.260759
121,1.21,0.255963,-0.000809135,0.00513362,0.251178
122,1.22,0.245528,-0.000699773,0.00517618,0.24069
123,1.23,0.234228,-0.000587231,0.00521705,0.229341
124,1.24,0.222111,-0.000471569,0.00525606,0.217182
125,1.25,0.209231,-0.00035285,0.00529308,0.204268
126,1.26,0.195645,-0.000231149,0.00532795,0.190653
127,1.27,0.18141,-0.000106547,0.00536053,0.176397
128,1.28,0.166586,2.08685e-05,0.00539069,0.161559
129,1.29,0.151236,0.000150999,0.00541829,0.146201
130,1.3,0.135423,0.000283741,0.00544321,0.130387
131,1.31,0.119211,0.000418981,0.00546534,0.114182
132,1.32,0.102666,0.000556597,0.00548456,0.0976512
133,1.33,0.0858554,0.000696461,0.00550079,0.0808611
134,1.34,0.0688453,0.000838436,0.00551395,0.0638788
135,1.35,0.0517034,0.000982375,0.00552397,0.0467717
136,1.36,0.034497,0.00112813,0.00553079,0.0296069
137,1.37,0.017293,0.00127553,0.00553437,0.0124514
138,1.38,0.000158206,0.00142441,0.00553471,-0.00462831
139,1.39,-0.0168417,0.0015746,0.00553179,-0.0215665
140,1.4,-0.0336418,0.00172591,0.00552563,-0.0382984
141,1.41,-0.0501785,0.00187815,0.00551626,-0.0547606
142,1.42,-0.0663895,0.00203112,0.00550375,-0.0708912
143,1.43,-0.0822145,0.00218462,0.00548816,-0.0866297
144,1.44,-0.0975947,0.00233844,0.00546959,-0.101918
145,1.45,-0.112474,0.00249236,0.00544816,-0.116699
146,1.46,-0.126797,0.00264615,0.00542401,-0.13092
147,1.47,-0.140514,0.0027996,0.0053973,-0.144529
148,1.48,-0.153574,0.00295246,0.00536821,-0.157478
149,1.49,-0.165933,0.00310451,0.00533695,-0.169719
150,1.5,-0.177545,0.00325549,0.00530374,-0.181211
151,1.51,-0.188373,0.00340517,0.00526883,-0.191915
152,1.52,-0.198378,0.0035533,0.00523249,-0.201792
153,1.53,-0.207527,0.00369963,0.005195,-0.210811
154,1.54,-0.215792,0.00384391,0.00515666,-0.218942
155,1.55,-0.223144,0.00398588,0.0051178,-0.226159
156,1.56,-0.229563,0.0041253,0.00507874,-0.23244
157,1.57,-0.235029,0.00426191,0.00503982,-0.237766
158,1.58,-0.239526,0.00439546,0.00500141,-0.242124
159,1.59,-0.243045,0.0045257,0.00496385,-0.245501
160,1.6,-0.245577,0.00465239,0.0049275,-0.247891
161,1.61,-0.247119,0.00477527,0.00489272,-0.249291
162,1.62,-0.247671,0.00489411,0.00485987,-0.249701
163,1.63,-0.247237,0.00500867,0.00482927,-0.249127
164,1.64,-0.245826,0.00511872,0.00480125,-0.247576
165,1.65,-0.243449,0.00522404,0.00477611,-0.24506
166,1.66,-0.240121,0.00532439,0.00475412,-0.241595
167,1.67,-0.235861,0.00541958,0.00473554,-0.237201
168,1.68,-0.230692,0.0055094,0.00472058,-0.231899
169,1.69,-0.224639,0.00559365,0.00470939,-0.225716
170,1.7,-0.217731,0.00567215,0.00470213,-0.218682
171,1.71,-0.21,0.00574472,0.00469887,-0.210828
172,1.72,-0.201482,0.00581119,0.00469965,-0.202191
173,1.73,-0.192215,0.00587142,0.00470446,-0.192808
174,1.74,-0.182238,0.00592526,0.00471326,-0.18272
175,1.75,-0.171596,0.00597259,0.00472594,-0.171971
176,1.76,-0.160334,0.00601329,0.00474237,-0.160607
177,1.77,-0.148499,0.00604726,0.00476235,-0.148675
178,1.78,-0.136141,0.00607442,0.00478567,-0.136225
179,1.79,-0.123312,0.00609469,0.00481209,-0.123308
180,1.8,-0.110064,0.00610801,0.00484132,-0.109979
181,1.81,-0.0964508,0.00611436,0.00487305,-0.09629
182,1.82,-0.0825287,0.0061137,0.00490697,-0.0822977
183,1.83,-0.0683537,0.00610603,0.00494275,-0.0680583
184,1.84,-0.0539826,0.00609136,0.00498003,-0.0536286
185,1.85,-0.0394728,0.00606972,0.00501848,-0.039066
186,1.86,-0.0248818,0.00604116,0.00505775,-0.0244282
187,1.87,-0.0102673,0.00600573,0.00509748,-0.00977272
188,1.88,0.0043134,0.00596353,0.00513736,0.00484307
189,1.89,0.0188033,0.00591464,0.00517705,0.0193623
190,1.9,0.0331461,0.00585919,0.00521624,0.0337286
191,1.91,0.0472864,0.00579731,0.00525463,0.0478868
192,1.92,0.0611698,0.00572916,0.00529195,0.0617826
193,1.93,0.0747433,0.0056549,0.00532793,0.0753629
194,1.94,0.0879551,0.00557472,0.00536233,0.0885765
195,1.95,0.100755,0.00548882,0.00539493,0.101373
196,1.96,0.113096,0.00539744,0.00542553,0.113706
197,1.97,0.124931,0.0053008,0.00545397,0.125528
198,1.98,0.136216,0.00519916,0.00548008,0.136796
199,1.99,0.146911,0.00509279,0.00550375,0.147469
200,2,0.156975,0.00498196,0.00552486,0.157507
201,2.01,0.166372,0.00486699,0.00554334,0.166876
202,2.02,0.17507,0.00474818,0.00555914,0.175541
203,2.03,0.183036,0.00462585,0.00557221,0.183472
204,2.04,0.190244,0.00450034,0.00558255,0.190642
205,2.05,0.196669,0.00437199,0.00559017,0.197027
206,2.06,0.202289,0.00424116,0.00559511,0.202605
207,2.07,0.207086,0.00410822,0.00559742,0.207358
208,2.08,0.211045,0.00397354,0.00559719,0.211271
209,2.09,0.214154,0.00383749,0.00559451,0.214334
210,2.1,0.216405,0.00370048,0.0055895,0.216539
211,2.11,0.217794,0.00356287,0.00558231,0.217881
212,2.12,0.218318,0.00342508,0.00557309,0.218358
213,2.13,0.217979,0.0032875,0.00556202,0.217974
214,2.14,0.216784,0.00315052,0.00554929,0.216733
215,2.15,0.214739,0.00301454,0.00553511,0.214644
216,2.16,0.211857,0.00287996,0.0055197,0.21172
217,2.17,0.208153,0.00274717,0.00550329,0.207976
218,2.18,0.203645,0.00261656,0.00548614,0.20343
219,2.19,0.198354,0.00248852,0.00546849,0.198104
220,2.2,0.192304,0.00236342,0.00545062,0.192023
221,2.21,0.185523,0.00224164,0.00543278,0.185212
222,2.22,0.178039,0.00212353,0.00541527,0.177703
223,2.23,0.169885,0.00200943,0.00539834,0.169529
224,2.24,0.161096,0.0018997,0.00538228,0.160723
225,2.25,0.151709,0.00179466,0.00536735,0.151323
226,2.26,0.141764,0.0016946,0.00535382,0.14137
227,2.27,0.1313,0.00159984,0.00534194,0.130903
228,2.28,0.120362,0.00151064,0.00533196,0.119967
229,2.29,0.108994,0.00142727,0.0053241,0.108607
230,2.3,0.097243,0.00134997,0.00531857,0.0968681
231,2.31,0.0851556,0.00127895,0.00531557,0.0847989
232,2.32,0.0727809,0.00121442,0.00531527,0.0724479
233,2.33,0.0601683,0.00115655,0.0053178,0.0598648
234,2.34,0.0473682,0.0011055,0.00532327,0.0470997
235,2.35,0.0344313,0.00106139,0.00533179,0.0342036
236,2.36,0.0214088,0.00102433,0.00534339,0.0212276
237,2.37,0.00835185,0.00099441,0.00535811,0.00822284
238,2.38,-0.00468831,0.000971671,0.00537594,-0.00475955
239,2.39,-0.0176608,0.000956144,0.00539685,-0.0176688
240,2.4,-0.0305152,0.000947828,0.00542075,-0.0304545
241,2.41,-0.0432018,0.000946697,0.00544756,-0.0430671
242,2.42,-0.0556716,0.000952695,0.00547713,-0.0554579
243,2.43,-0.0678768,0.000965738,0.00550932,-0.0675792
244,2.44,-0.0797707,0.000985716,0.00554394,-0.0793845
245,2.45,-0.0913081,0.00101249,0.00558078,-0.0908289
246,2.46,-0.102445,0.00104589,0.00561961,-0.101869
247,2.47,-0.11314,0.00108571,0.00566019,-0.112463
248,2.48,-0.123353,0.00113175,0.00570224,-0.122571
249,2.49,-0.133046,0.00118374,0.00574549,-0.132156
250,2.5,-0.142182,0.00124141,0.00578965,-0.141182
251,2.51,-0.150729,0.00130446,0.00583441,-0.149616
252,2.52,-0.158655,0.00137254,0.00587948,-0.157427
253,2.53,-0.165932,0.00144532,0.00592453,-0.164587
254,2.54,-0.172533,0.0015224,0.00596926,-0.17107
255,2.55,-0.178436,0.00160339,0.00601336,-0.176855
256,2.56,-0.18362,0.00168786,0.0060565,-0.18192
257,2.57,-0.188068,0.00177536,0.0060984,-0.186248
258,2.58,-0.191764,0.00186543,0.00613874,-0.189826
259,2.59,-0.194698,0.00195758,0.00617723,-0.192643
260,2.6,-0.19686,0.00205131,0.0062136,-0.19469
261,2.61,-0.198246,0.0021461,0.00624757,-0.195962
262,2.62,-0.198852,0.00224141,0.00627889,-0.196458
263,2.63,-0.198679,0.00233671,0.0063073,-0.196178
264,2.64,-0.197731,0.00243142,0.00633258,-0.195126
265,2.65,-0.196014,0.00252499,0.00635453,-0.193309
266,2.66,-0.193538,0.00261684,0.00637293,-0.190738
267,2.67,-0.190315,0.00270638,0.00638763,-0.187425
268,2.68,-0.18636,0.00279304,0.00639846,-0.183386
269,2.69,-0.181692,0.00287622,0.00640531,-0.17864
270,2.7,-0.176331,0.00295533,0.00640805,-0.173208
271,2.71,-0.170301,0.00302979,0.0064066,-0.167114
272,2.72,-0.163628,0.00309902,0.00640092,-0.160383
273,2.73,-0.156339,0.00316243,0.00639097,-0.153046
274,2.74,-0.148466,0.00321946,0.00637674,-0.145132
275,2.75,-0.140042,0.00326954,0.00635827,-0.136676
276,2.76,-0.131101,0.00331212,0.00633561,-0.127712
277,2.77,-0.12168,0.00334668,0.00630885,-0.118277
278,2.78,-0.111817,0.00337268,0.00627812,-0.10841
279,2.79,-0.101553,0.00338962,0.00624358,-0.0981519
280,2.8,-0.0909282,0.00339703,0.00620541,-0.0875435
281,2.81,-0.0799861,0.00339444,0.00616384,-0.0766281
282,2.82,-0.0687702,0.0033814,0.00611914,-0.0654496
283,2.83,-0.0573252,0.00335751,0.0060716,-0.0540528
284,2.84,-0.0456964,0.00332238,0.00602157,-0.0424832
285,2.85,-0.0339299,0.00327564,0.00596942,-0.030787
286,2.86,-0.0220719,0.00321697,0.00591555,-0.0190104
287,2.87,-0.0101688,0.00314607,0.00586041,-0.00720005
288,2.88,0.00173278,0.00306266,0.00580449,0.0045976
289,2.89,0.0135866,0.00296653,0.00574828,0.0163362
290,2.9,0.0253466,0.00285747,0.00569234,0.02797
291,2.91,0.0369675,0.00273533,0.00563722,0.0394535
292,2.92,0.0484045,0.00259997,0.0055835,0.0507421
293,2.93,0.0596138,0.00245133,0.00553178,0.0617923
294,2.94,0.0705527,0.00228935,0.00548266,0.0725613
295,2.95,0.0811794,0.00211403,0.00543674,0.0830079
296,2.96,0.0914539,0.00192541,0.0053946,0.0930921
297,2.97,0.101337,0.00172356,0.00535683,0.102776
298,2.98,0.110793,0.00150861,0.00532394,0.112022
299,2.99,0.119786,0.00128071,0.00529642,0.120795
300,3,0.128282,0.00104007,0.00527472,0.129064
