lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.999015,-0.000168163,1.50745e-06,0.999013
2,0.02,0.996064,-0.000335631,5.97078e-06,0.996056
3,0.03,0.991154,-0.000501717,1.33914e-05,0.991137
4,0.04,0.9843,-0.000665737,2.37439e-05,0.984271
5,0.05,0.975522,-0.000827015,3.69928e-05,0.975478
6,0.06,0.964847,-0.000984881,5.30926e-05,0.964784
7,0.07,0.952305,-0.00113868,7.19885e-05,0.952221
8,0.08,0.937934,-0.00128777,9.36159e-05,0.937825
9,0.09,0.921776,-0.00143153,0.000117902,0.92164
10,0.1,0.903879,-0.00156934,0.000144763,0.903713
11,0.11,0.884294,-0.00170061,0.000174111,0.884096
12,0.12,0.86308,-0.00182479,0.000205846,0.862848
13,0.13,0.840299,-0.00194132,0.000239864,0.840031
14,0.14,0.816017,-0.00204969,0.000276051,0.815712
15,0.15,0.790305,-0.00214941,0.00031429,0.789962
16,0.16,0.763239,-0.00224002,0.000354457,0.762857
17,0.17,0.734897,-0.00232108,0.000396423,0.734474
18,0.18,0.705361,-0.0023922,0.000440054,0.704898
19,0.19,0.674717,-0.00245302,0.000485215,0.674215
20,0.2,0.643054,-0.0025032,0.000531764,0.642512
21,0.21,0.610463,-0.00254244,0.000579561,0.609882
22,0.22,0.577037,-0.00257049,0.000628461,0.576419
23,0.23,0.542873,-0.00258713,0.000678322,0.542219
24,0.24,0.508068,-0.00259217,0.000728998,0.50738
25,0.25,0.472722,-0.00258547,0.000780347,0.472001
26,0.26,0.436934,-0.00256693,0.000832227,0.436184
27,0.27,0.400806,-0.00253647,0.000884499,0.40003
28,0.28,0.364439,-0.00249408,0.000937027,0.36364
29,0.29,0.327936,-0.00243976,0.000989677,0.327118
30,0.3,0.291397,-0.00237357,0.00104232,0.290564
31,0.31,0.254925,-0.0022956,0.00109484,0.254081
32,0.32,0.21862,-0.00220598,0.00114711,0.21777
33,0.33,0.18258,-0.00210489,0.00119902,0.18173
34,0.34,0.146905,-0.00199253,0.00125048,0.146059
35,0.35,0.11169,-0.00186915,0.00130137,0.110854
36,0.36,0.0770294,-0.00173503,0.00135162,0.0762101
37,0.37,0.0430153,-0.00159048,0.00140114,0.0422184
38,0.38,0.00973695,-0.00143587,0.00144986,0.0089689
39,0.39,-0.0227193,-0.00127157,0.00149771,-0.0234519
40,0.4,-0.0542702,-0.001098,0.00154465,-0.0549604
41,0.41,-0.0848358,-0.000915613,0.00159062,-0.0854766
42,0.42,-0.11434,-0.00072488,0.00163559,-0.114924
43,0.43,-0.14271,-0.000526307,0.00167953,-0.14323
44,0.44,-0.169878,-0.000320422,0.00172243,-0.170327
45,0.45,-0.19578,-0.000107778,0.00176427,-0.19615
46,0.46,-0.220356,0.000111051,0.00180504,-0.22064
47,0.47,-0.243551,0.000335469,0.00184477,-0.243742
48,0.48,-0.265316,0.000564865,0.00188345,-0.265405
49,0.49,-0.285605,0.000798611,0.00192112,-0.285585
50,0.5,-0.304378,0.00103606,0.00195778,-0.304242
51,0.51,-0.3216,0.00127657,0.00199349,-0.321341
52,0.52,-0.337241,0.00151946,0.00202826,-0.336851
53,0.53,-0.351276,0.00176408,0.00206215,-0.350749
54,0.54,-0.363688,0.00200973,0.00209518,-0.363016
55,0.55,-0.374462,0.00225576,0.00212741,-0.373639
56,0.56,-0.383589,0.00250147,0.00215887,-0.382608
57,0.57,-0.391067,0.00274619,0.00218961,-0.389923
58,0.58,-0.396898,0.00298924,0.00221966,-0.395584
59,0.59,-0.40109,0.00322997,0.00224906,-0.399601
60,0.6,-0.403655,0.0034677,0.00227785,-0.401986
61,0.61,-0.404613,0.00370179,0.00230606,-0.402759
62,0.62,-0.403986,0.00393161,0.0023337,-0.401943
63,0.63,-0.401803,0.00415653,0.00236079,-0.399566
64,0.64,-0.398096,0.00437595,0.00238735,-0.395662
65,0.65,-0.392903,0.00458927,0.00241337,-0.390269
66,0.66,-0.386267,0.00479595,0.00243885,-0.383429
67,0.67,-0.378234,0.00499541,0.00246378,-0.375191
68,0.68,-0.368855,0.00518716,0.00248814,-0.365605
69,0.69,-0.358185,0.00537069,0.00251189,-0.354727
70,0.7,-0.346282,0.00554553,0.002535,-0.342615
71,0.71,-0.333209,0.00571124,0.00255744,-0.329333
72,0.72,-0.31903,0.00586742,0.00257914,-0.314945
73,0.73,-0.303814,0.00601367,0.00260006,-0.299522
74,0.74,-0.287633,0.00614965,0.00262014,-0.283135
75,0.75,-0.27056,0.00627504,0.00263931,-0.265857
76,0.76,-0.25267,0.00638956,0.00265752,-0.247766
77,0.77,-0.234043,0.00649297,0.00267468,-0.228941
78,0.78,-0.214757,0.00658504,0.00269074,-0.20946
79,0.79,-0.194893,0.00666559,0.00270563,-0.189406
80,0.8,-0.174534,0.00673449,0.00271928,-0.168862
81,0.81,-0.153763,0.00679163,0.00273165,-0.14791
82,0.82,-0.132663,0.00683694,0.00274266,-0.126636
83,0.83,-0.111318,0.00687037,0.00275228,-0.105122
84,0.84,-0.0898105,0.00689194,0.00276047,-0.0834541
85,0.85,-0.0682253,0.00690167,0.00276719,-0.061715
86,0.86,-0.0466443,0.00689963,0.00277243,-0.0399879
87,0.87,-0.0251494,0.00688594,0.00277618,-0.0183552
88,0.88,-0.00382102,0.00686073,0.00277845,0.0031023
89,0.89,0.0172618,0.00682417,0.00277925,0.0243052
90,0.9,0.0380217,0.00677646,0.00277862,0.0451758
91,0.91,0.0583836,0.00671784,0.00277663,0.0656384
92,0.92,0.0782742,0.00664859,0.00277333,0.0856198
93,0.93,0.0976233,0.00656898,0.00276882,0.105049
94,0.94,0.116363,0.00647934,0.00276321,0.123858
95,0.95,0.134428,0.00638002,0.00275662,0.141982
96,0.96,0.151757,0.0062714,0.00274922,0.159359
97,0.97,0.168292,0.00615386,0.00274116,0.17593
98,0.98,0.183978,0.00602783,0.00273263,0.19164
99,0.99,0.198763,0.00589374,0.00272385,0.206438
100,1,0.2126,0.00575205,0.00271505,0.220277
101,1.01,0.225447,0.00560322,0.00270645,0.233113
102,1.02,0.237264,0.00544775,0.00269833,0.244907
103,1.03,0.248015,0.00528612,0.00269096,0.255625
104,1.04,0.25767,0.00511886,0.0026846,0.265234
105,1.05,0.266204,0.00494647,0.00267956,0.27371
106,1.06,0.273593,0.00476948,0.00267612,0.281031
107,1.07,0.279822,0.00458842,0.00267456,0.287179
108,1.08,0.284876,0.00440382,0.00267515,0.292142
109,1.09,0.288748,0.0042162,0.00267818,0.295911
110,1.1,0.291433,0.0040261,0.00268387,0.298483
111,1.11,0.292934,0.00383405,0.00269245,0.29986
112,1.12,0.293253,0.00364056,0.00270411,0.300046
113,1.13,0.292403,0.00344614,0.00271901,0.299051
114,1.14,0.290395,0.00325131,0.00273727,0.296891
115,1.15,0.287249,0.00305656,0.00275898,0.293582
116,1.16,0.282987,0.00286236,0.00278416,0.289149
117,1.17,0.277634,0.00266919,0.00281282,0.283617
118,1.18,0.271222,0.00247748,0.0028449,0.277018
119,1.19,0.263784,0.00228769,0.00288031,0.269386
120,1.2,0.255359,0.00210021,0.00291893,0.260759
121,1.21,0.245986,0.00191545,0.00296059,0.251178
122,1.22,0.235711,0.00173377,0.00300508,0.24069
123,1.23,0.22458,0.00155553,0.00305217,0.229341
124,1.24,0.212645,0.00138104,0.00310162,0.217182
125,1.25,0.199958,0.00121061,0.00315314,0.204268
126,1.26,0.186574,0.00104452,0.00320646,0.190653
127,1.27,0.172552,0.000882998,0.00326126,0.176397
128,1.28,0.15795,0.000726278,0.00331723,0.161559
129,1.29,0.14283,0.000574547,0.00337407,0.146201
130,1.3,0.127255,0.00042797,0.00343145,0.130387
131,1.31,0.111289,0.000286681,0.00348908,0.114182
132,1.32,0.0949977,0.000150785,0.00354663,0.0976512
133,1.33,0.0784463,2.03605e-05,0.0036038,0.0808611
134,1.34,0.0617015,-0.000104546,0.00366032,0.0638788
135,1.35,0.0448299,-0.000223914,0.00371589,0.0467717
136,1.36,0.0278983,-0.000337753,0.00377025,0.0296069
137,1.37,0.0109731,-0.0004461,0.00382315,0.0124514
138,1.38,-0.00587988,-0.000549019,0.00387434,-0.00462831
139,1.39,-0.0225954,-0.000646602,0.0039236,-0.0215665
140,1.4,-0.0391092,-0.000738966,0.00397073,-0.0382984
141,1.41,-0.0553584,-0.000826253,0.00401553,-0.0547606
142,1.42,-0.0712815,-0.000908629,0.00405785,-0.0708912
143,1.43,-0.0868186,-0.000986285,0.00409752,-0.0866297
144,1.44,-0.101912,-0.00105943,0.00413442,-0.101918
145,1.45,-0.116505,-0.0011283,0.00416844,-0.116699
146,1.46,-0.130545,-0.00119315,0.00419949,-0.13092
147,1.47,-0.143981,-0.00125423,0.0042275,-0.144529
148,1.48,-0.156764,-0.00131185,0.00425243,-0.157478
149,1.49,-0.168849,-0.0013663,0.00427426,-0.169719
150,1.5,-0.180193,-0.00141789,0.004293,-0.181211
151,1.51,-0.190756,-0.00146694,0.00430867,-0.191915
152,1.52,-0.200503,-0.0015138,0.00432133,-0.201792
153,1.53,-0.2094,-0.0015588,0.00433105,-0.210811
154,1.54,-0.217419,-0.00160228,0.00433795,-0.218942
155,1.55,-0.224534,-0.00164461,0.00434215,-0.226159
156,1.56,-0.230722,-0.00168613,0.00434381,-0.23244
157,1.57,-0.235965,-0.0017272,0.00434312,-0.237766
158,1.58,-0.240249,-0.00176817,0.00434029,-0.242124
159,1.59,-0.243562,-0.00180938,0.00433558,-0.245501
160,1.6,-0.245899,-0.00185118,0.00432924,-0.247891
161,1.61,-0.247254,-0.0018939,0.00432157,-0.249291
162,1.62,-0.24763,-0.00193786,0.0043129,-0.249701
163,1.63,-0.24703,-0.00198338,0.00430357,-0.249127
164,1.64,-0.245463,-0.00203076,0.00429396,-0.247576
165,1.65,-0.24294,-0.00208029,0.00428446,-0.24506
166,1.66,-0.239477,-0.00213222,0.00427548,-0.241595
167,1.67,-0.235093,-0.00218681,0.00426745,-0.237201
168,1.68,-0.229811,-0.00224429,0.0042608,-0.231899
169,1.69,-0.223655,-0.00230487,0.00425597,-0.225716
170,1.7,-0.216656,-0.00236873,0.00425342,-0.218682
171,1.71,-0.208845,-0.00243602,0.00425358,-0.210828
172,1.72,-0.200257,-0.00250689,0.00425688,-0.202191
173,1.73,-0.19093,-0.00258145,0.00426372,-0.192808
174,1.74,-0.180906,-0.00265976,0.00427449,-0.18272
175,1.75,-0.170226,-0.00274189,0.00428954,-0.171971
176,1.76,-0.158936,-0.00282785,0.00430917,-0.160607
177,1.77,-0.147083,-0.00291763,0.00433364,-0.148675
178,1.78,-0.134718,-0.0030112,0.00436315,-0.136225
179,1.79,-0.12189,-0.00310847,0.00439787,-0.123308
180,1.8,-0.108653,-0.00320936,0.00443787,-0.109979
181,1.81,-0.0950601,-0.00331372,0.00448318,-0.09629
182,1.82,-0.0811665,-0.00342138,0.00453376,-0.0822977
183,1.83,-0.0670281,-0.00353215,0.00458951,-0.0680583
184,1.84,-0.0527012,-0.00364579,0.00465027,-0.0536286
185,1.85,-0.0382429,-0.00376203,0.00471582,-0.039066
186,1.86,-0.0237102,-0.0038806,0.00478589,-0.0244282
187,1.87,-0.00916019,-0.00400115,0.00486014,-0.00977272
188,1.88,0.00535015,-0.00412334,0.00493822,0.00484307
189,1.89,0.0197644,-0.00424678,0.00501972,0.0193623
190,1.9,0.0340269,-0.00437106,0.0051042,0.0337286
191,1.91,0.0480827,-0.00449574,0.0051912,0.0478868
192,1.92,0.061878,-0.00462036,0.00528024,0.0617826
193,1.93,0.0753603,-0.00474443,0.0053708,0.0753629
194,1.94,0.0884785,-0.00486744,0.00546239,0.0885765
195,1.95,0.101183,-0.00498885,0.00555448,0.101373
196,1.96,0.113427,-0.00510812,0.00564654,0.113706
197,1.97,0.125165,-0.00522467,0.00573805,0.125528
198,1.98,0.136353,-0.00533793,0.00582848,0.136796
199,1.99,0.14695,-0.00544729,0.00591731,0.147469
200,2,0.156918,-0.00555214,0.00600404,0.157507
201,2.01,0.166222,-0.00565186,0.00608816,0.166876
202,2.02,0.174828,-0.00574583,0.00616918,0.175541
203,2.03,0.182705,-0.00583342,0.00624662,0.183472
204,2.04,0.189828,-0.00591398,0.00632002,0.190642
205,2.05,0.196171,-0.00598688,0.00638893,0.197027
206,2.06,0.201714,-0.0060515,0.00645293,0.202605
207,2.07,0.206439,-0.0061072,0.00651161,0.207358
208,2.08,0.210332,-0.00615336,0.00656456,0.211271
209,2.09,0.213381,-0.00618938,0.00661143,0.214334
210,2.1,0.215578,-0.00621464,0.00665186,0.216539
211,2.11,0.21692,-0.00622857,0.00668554,0.217881
212,2.12,0.217404,-0.0062306,0.00671216,0.218358
213,2.13,0.217034,-0.00622018,0.00673144,0.217974
214,2.14,0.215814,-0.00619679,0.00674314,0.216733
215,2.15,0.213755,-0.00615992,0.00674704,0.214644
216,2.16,0.210866,-0.0061091,0.00674296,0.21172
217,2.17,0.207165,-0.00604389,0.00673072,0.207976
218,2.18,0.202669,-0.00596386,0.00671021,0.20343
219,2.19,0.197399,-0.00586864,0.00668132,0.198104
220,2.2,0.19138,-0.00575788,0.006644,0.192023
221,2.21,0.18464,-0.00563127,0.00659823,0.185212
222,2.22,0.177207,-0.00548855,0.00654401,0.177703
223,2.23,0.169114,-0.00532949,0.0064814,0.169529
224,2.24,0.160396,-0.00515389,0.0064105,0.160723
225,2.25,0.15109,-0.00496163,0.00633143,0.151323
226,2.26,0.141235,-0.00475259,0.00624439,0.14137
227,2.27,0.130873,-0.00452675,0.00614961,0.130903
228,2.28,0.120046,-0.00428409,0.00604736,0.119967
229,2.29,0.108799,-0.00402466,0.00593798,0.108607
230,2.3,0.0971783,-0.00374857,0.00582186,0.0968681
231,2.31,0.0852308,-0.00345596,0.00569946,0.0847989
232,2.32,0.0730052,-0.00314703,0.0055713,0.0724479
233,2.33,0.0605506,-0.00282203,0.00543797,0.0598648
234,2.34,0.0479171,-0.00248127,0.00530014,0.0470997
235,2.35,0.0351552,-0.00212511,0.00515855,0.0342036
236,2.36,0.0223156,-0.00175394,0.00501406,0.0212276
237,2.37,0.00944921,-0.00136823,0.00486761,0.00822284
238,2.38,-0.0033933,-0.000968479,0.00472023,-0.00475955
239,2.39,-0.0161614,-0.000555256,0.0045731,-0.0176688
240,2.4,-0.0288052,-0.000129165,0.0044275,-0.0304545
241,2.41,-0.0412754,0.000309136,0.00428483,-0.0430671
242,2.42,-0.0535237,0.000758944,0.00414664,-0.0554579
243,2.43,-0.0655026,0.00121951,0.00401458,-0.0675792
244,2.44,-0.0771661,0.00169004,0.00389041,-0.0793845
245,2.45,-0.0884695,0.00216969,0.00377599,-0.0908289
246,2.46,-0.0993697,0.00265758,0.00367319,-0.101869
247,2.47,-0.109826,0.00315281,0.00358387,-0.112463
248,2.48,-0.119797,0.00365441,0.00350978,-0.122571
249,2.49,-0.129248,0.00416139,0.00345248,-0.132156
250,2.5,-0.138142,0.00467274,0.0034132,-0.141182
251,2.51,-0.146446,0.00518739,0.0033928,-0.149616
252,2.52,-0.154131,0.00570428,0.00339165,-0.157427
253,2.53,-0.161167,0.00622228,0.00340964,-0.164587
254,2.54,-0.167531,0.00674029,0.00344613,-0.17107
255,2.55,-0.173199,0.00725715,0.00350005,-0.176855
256,2.56,-0.178151,0.0077717,0.00356993,-0.18192
257,2.57,-0.182371,0.00828276,0.00365407,-0.186248
258,2.58,-0.185845,0.00878916,0.00375056,-0.189826
259,2.59,-0.188562,0.0092897,0.00385743,-0.192643
260,2.6,-0.190513,0.00978319,0.00397271,-0.19469
261,2.61,-0.191694,0.0102684,0.00409448,-0.195962
262,2.62,-0.192103,0.0107442,0.00422092,-0.196458
263,2.63,-0.191741,0.0112094,0.00435031,-0.196178
264,2.64,-0.190611,0.0116628,0.00448108,-0.195126
265,2.65,-0.188722,0.0121032,0.00461179,-0.193309
266,2.66,-0.186084,0.0125296,0.00474113,-0.190738
267,2.67,-0.182708,0.0129407,0.00486793,-0.187425
268,2.68,-0.178611,0.0133355,0.0049911,-0.183386
269,2.69,-0.173812,0.0137129,0.00510972,-0.17864
270,2.7,-0.168331,0.0140719,0.00522294,-0.173208
271,2.71,-0.162193,0.0144114,0.00533003,-0.167114
272,2.72,-0.155423,0.0147305,0.00543034,-0.160383
273,2.73,-0.148051,0.0150283,0.00552332,-0.153046
274,2.74,-0.140107,0.0153038,0.00560851,-0.145132
275,2.75,-0.131625,0.0155562,0.00568553,-0.136676
276,2.76,-0.122639,0.0157848,0.00575409,-0.127712
277,2.77,-0.113186,0.0159887,0.00581396,-0.118277
278,2.78,-0.103305,0.0161674,0.00586501,-0.10841
279,2.79,-0.0930364,0.01632,0.00590717,-0.0981519
280,2.8,-0.082421,0.0164462,0.00594048,-0.0875435
281,2.81,-0.0715018,0.0165452,0.00596501,-0.0766281
282,2.82,-0.0603226,0.0166168,0.00598095,-0.0654496
283,2.83,-0.0489279,0.0166605,0.00598855,-0.0540528
284,2.84,-0.0373632,0.0166759,0.00598814,-0.0424832
285,2.85,-0.0256741,0.0166628,0.00598013,-0.030787
286,2.86,-0.0139068,0.016621,0.00596502,-0.0190104
287,2.87,-0.00210771,0.0165504,0.00594338,-0.00720005
288,2.88,0.00967705,0.0164509,0.00591586,0.0045976
289,2.89,0.0214014,0.0163226,0.00588319,0.0163362
290,2.9,0.0330197,0.0161654,0.00584618,0.02797
291,2.91,0.0444868,0.0159796,0.00580572,0.0394535
292,2.92,0.0557584,0.0157654,0.00576277,0.0507421
293,2.93,0.0667912,0.0155231,0.00571833,0.0617923
294,2.94,0.0775427,0.015253,0.00567349,0.0725613
295,2.95,0.087972,0.0149556,0.00562937,0.0830079
296,2.96,0.0980392,0.0146314,0.00558711,0.0930921
297,2.97,0.107706,0.014281,0.00554787,0.102776
298,2.98,0.116937,0.0139049,0.00551282,0.112022
299,2.99,0.125696,0.0135039,0.00548307,0.120795
300,3,0.133952,0.0130788,0.0054597,0.129064
