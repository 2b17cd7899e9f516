lag_updates,fd_tau,model_re,model_im,std_error,j0
0,0,1,0,0,1
1,0.01,0.999016,-0.000153855,1.70477e-06,0.999013
2,0.02,0.996066,-0.000307195,6.6717e-06,0.996056
3,0.03,0.99116,-0.000459499,1.4889e-05,0.991137
4,0.04,0.984313,-0.000610253,2.63209e-05,0.984271
5,0.05,0.975543,-0.000758944,4.09178e-05,0.975478
6,0.06,0.964878,-0.00090507,5.86164e-05,0.964784
7,0.07,0.952348,-0.00104814,7.93396e-05,0.952221
8,0.08,0.937992,-0.00118766,0.000102998,0.937825
9,0.09,0.92185,-0.00132317,0.000129489,0.92164
10,0.1,0.903971,-0.00145421,0.000158697,0.903713
11,0.11,0.884407,-0.00158034,0.000190499,0.884096
12,0.12,0.863217,-0.00170114,0.000224755,0.862848
13,0.13,0.840461,-0.0018162,0.00026132,0.840031
14,0.14,0.816207,-0.00192513,0.000300038,0.815712
15,0.15,0.790526,-0.00202758,0.000340744,0.789962
16,0.16,0.763492,-0.00212321,0.000383264,0.762857
17,0.17,0.735186,-0.00221171,0.000427421,0.734474
18,0.18,0.705688,-0.00229277,0.000473029,0.704898
19,0.19,0.675086,-0.00236614,0.000519898,0.674215
20,0.2,0.643467,-0.00243158,0.000567834,0.642512
21,0.21,0.610923,-0.00248889,0.000616642,0.609882
22,0.22,0.577548,-0.00253788,0.000666124,0.576419
23,0.23,0.543437,-0.0025784,0.000716081,0.542219
24,0.24,0.508689,-0.00261034,0.000766316,0.50738
25,0.25,0.473402,-0.00263359,0.000816635,0.472001
26,0.26,0.437677,-0.00264811,0.000866845,0.436184
27,0.27,0.401616,-0.00265385,0.000916759,0.40003
28,0.28,0.365319,-0.00265082,0.000966195,0.36364
29,0.29,0.328889,-0.00263905,0.00101498,0.327118
30,0.3,0.292427,-0.0026186,0.00106295,0.290564
31,0.31,0.256035,-0.00258955,0.00110994,0.254081
32,0.32,0.219814,-0.00255204,0.00115581,0.21777
33,0.33,0.183861,-0.0025062,0.00120043,0.18173
34,0.34,0.148277,-0.00245222,0.00124369,0.146059
35,0.35,0.113156,-0.0023903,0.00128546,0.110854
36,0.36,0.0785924,-0.00232066,0.00132568,0.0762101
37,0.37,0.044679,-0.00224358,0.00136427,0.0422184
38,0.38,0.0115045,-0.00215932,0.00140118,0.0089689
39,0.39,-0.0208446,-0.00206819,0.00143637,-0.0234519
40,0.4,-0.0522853,-0.00197052,0.00146984,-0.0549604
41,0.41,-0.0827377,-0.00186666,0.0015016,-0.0854766
42,0.42,-0.112126,-0.00175697,0.00153169,-0.114924
43,0.43,-0.140377,-0.00164185,0.00156017,-0.14323
44,0.44,-0.167424,-0.0015217,0.00158711,-0.170327
45,0.45,-0.193202,-0.00139692,0.00161263,-0.19615
46,0.46,-0.217652,-0.00126797,0.00163686,-0.22064
47,0.47,-0.240719,-0.00113528,0.00165996,-0.243742
48,0.48,-0.262354,-0.000999297,0.0016821,-0.265405
49,0.49,-0.282511,-0.000860497,0.00170349,-0.285585
50,0.5,-0.301151,-0.000719345,0.00172435,-0.304242
51,0.51,-0.318239,-0.000576317,0.00174492,-0.321341
52,0.52,-0.333744,-0.00043189,0.00176545,-0.336851
53,0.53,-0.347644,-0.000286545,0.00178623,-0.350749
54,0.54,-0.35992,-0.00014076,0.00180751,-0.363016
55,0.55,-0.370557,4.98606e-06,0.00182959,-0.373639
56,0.56,-0.379548,0.00015022,0.00185274,-0.382608
57,0.57,-0.38689,0.000294474,0.00187722,-0.389923
58,0.58,-0.392585,0.000437288,0.00190329,-0.395584
59,0.59,-0.396643,0.000578209,0.00193119,-0.399601
60,0.6,-0.399076,0.000716796,0.00196113,-0.401986
61,0.61,-0.399903,0.000852621,0.00199329,-0.402759
62,0.62,-0.399147,0.000985267,0.00202783,-0.401943
63,0.63,-0.396836,0.00111434,0.00206485,-0.399566
64,0.64,-0.393005,0.00123944,0.00210442,-0.395662
65,0.65,-0.387691,0.00136023,0.00214657,-0.390269
66,0.66,-0.380936,0.00147634,0.00219131,-0.383429
67,0.67,-0.372789,0.00158745,0.00223856,-0.375191
68,0.68,-0.363299,0.00169326,0.00228826,-0.365605
69,0.69,-0.352522,0.00179348,0.00234027,-0.354727
70,0.7,-0.340517,0.00188787,0.00239445,-0.342615
71,0.71,-0.327346,0.00197618,0.0024506,-0.329333
72,0.72,-0.313074,0.0020582,0.00250852,-0.314945
73,0.73,-0.297771,0.00213376,0.00256798,-0.299522
74,0.74,-0.281508,0.0022027,0.00262873,-0.283135
75,0.75,-0.264359,0.00226488,0.00269052,-0.265857
76,0.76,-0.246399,0.0023202,0.00275309,-0.247766
77,0.77,-0.227708,0.0023686,0.00281615,-0.228941
78,0.78,-0.208365,0.00241001,0.00287944,-0.20946
79,0.79,-0.18845,0.00244442,0.00294269,-0.189406
80,0.8,-0.168047,0.00247184,0.00300563,-0.168862
81,0.81,-0.147239,0.00249229,0.003068,-0.14791
82,0.82,-0.126108,0.00250584,0.00312954,-0.126636
83,0.83,-0.10474,0.00251257,0.00319002,-0.105122
84,0.84,-0.083217,0.0025126,0.0032492,-0.0834541
85,0.85,-0.0616231,0.00250605,0.00330687,-0.061715
86,0.86,-0.0400408,0.0024931,0.00336283,-0.0399879
87,0.87,-0.018552,0.00247391,0.0034169,-0.0183552
88,0.88,0.00276303,0.00244871,0.0034689,0.0031023
89,0.89,0.0238251,0.00241772,0.00351871,0.0243052
90,0.9,0.0445571,0.00238118,0.00356618,0.0451758
91,0.91,0.0648838,0.00233937,0.00361122,0.0656384
92,0.92,0.0847322,0.00229257,0.00365374,0.0856198
93,0.93,0.104032,0.00224109,0.00369367,0.105049
94,0.94,0.122715,0.00218523,0.00373099,0.123858
95,0.95,0.140718,0.00212535,0.00376568,0.141982
96,0.96,0.157978,0.00206176,0.00379774,0.159359
97,0.97,0.174437,0.00199485,0.0038272,0.17593
98,0.98,0.190041,0.00192496,0.00385412,0.19164
99,0.99,0.204738,0.00185247,0.00387857,0.206438
100,1,0.218483,0.00177777,0.00390066,0.220277
101,1.01,0.231231,0.00170123,0.0039205,0.233113
102,1.02,0.242944,0.00162325,0.00393823,0.244907
103,1.03,0.253588,0.0015442,0.00395403,0.255625
104,1.04,0.263131,0.00146449,0.00396807,0.265234
105,1.05,0.271548,0.00138448,0.00398055,0.27371
106,1.06,0.278818,0.00130458,0.00399168,0.281031
107,1.07,0.284923,0.00122515,0.00400169,0.287179
108,1.08,0.289851,0.00114656,0.00401083,0.292142
109,1.09,0.293595,0.00106918,0.00401934,0.295911
110,1.1,0.29615,0.000993363,0.00402746,0.298483
111,1.11,0.297518,0.000919444,0.00403546,0.29986
112,1.12,0.297705,0.000847754,0.00404359,0.300046
113,1.13,0.296721,0.000778608,0.00405211,0.299051
114,1.14,0.294579,0.000712305,0.00406124,0.296891
115,1.15,0.291299,0.000649128,0.00407122,0.293582
116,1.16,0.286903,0.000589344,0.00408226,0.289149
117,1.17,0.281419,0.000533197,0.00409455,0.283617
118,1.18,0.274876,0.000480916,0.00410827,0.277018
119,1.19,0.267309,0.000432707,0.00412355,0.269386
120,1.2,0.258757,0.000388755,0.00414052,0.260759
121,1.21,0.24926,0.000349223,0.00415926,0.251178
122,1.22,0.238864,0.000314252,0.00417981,0.24069
123,1.23,0.227616,0.000283958,0.0042022,0.229341
124,1.24,0.215568,0.000258437,0.00422641,0.217182
125,1.25,0.202771,0.000237757,0.00425238,0.204268
126,1.26,0.189283,0.000221965,0.00428004,0.190653
127,1.27,0.175161,0.000211082,0.00430925,0.176397
128,1.28,0.160464,0.000205105,0.00433989,0.161559
129,1.29,0.145256,0.000204008,0.00437177,0.146201
130,1.3,0.129598,0.000207739,0.00440468,0.130387
131,1.31,0.113555,0.000216226,0.00443842,0.114182
132,1.32,0.0971928,0.00022937,0.00447272,0.0976512
133,1.33,0.0805774,0.000247051,0.00450734,0.0808611
134,1.34,0.0637752,0.000269127,0.00454201,0.0638788
135,1.35,0.0468532,0.000295435,0.00457644,0.0467717
136,1.36,0.0298782,0.000325792,0.00461035,0.0296069
137,1.37,0.0129167,0.000359992,0.00464345,0.0124514
138,1.38,-0.0039654,0.000397814,0.00467546,-0.00462831
139,1.39,-0.0207027,0.000439018,0.0047061,-0.0215665
140,1.4,-0.0372311,0.000483348,0.00473508,-0.0382984
141,1.41,-0.0534875,0.000530531,0.00476215,-0.0547606
142,1.42,-0.0694105,0.000580282,0.00478705,-0.0708912
143,1.43,-0.0849403,0.000632303,0.00480954,-0.0866297
144,1.44,-0.100019,0.000686283,0.0048294,-0.101918
145,1.45,-0.114591,0.000741904,0.00484642,-0.116699
146,1.46,-0.128603,0.000798836,0.00486043,-0.13092
147,1.47,-0.142003,0.000856745,0.00487126,-0.144529
148,1.48,-0.154744,0.000915291,0.00487877,-0.157478
149,1.49,-0.166781,0.00097413,0.00488286,-0.169719
150,1.5,-0.17807,0.00103292,0.00488343,-0.181211
151,1.51,-0.188574,0.0010913,0.00488043,-0.191915
152,1.52,-0.198255,0.00114894,0.00487384,-0.201792
153,1.53,-0.207081,0.00120549,0.00486365,-0.210811
154,1.54,-0.215024,0.00126062,0.00484992,-0.218942
155,1.55,-0.222058,0.00131398,0.00483269,-0.226159
156,1.56,-0.228162,0.00136526,0.00481209,-0.23244
157,1.57,-0.233316,0.00141413,0.00478825,-0.237766
158,1.58,-0.237508,0.0014603,0.00476135,-0.242124
159,1.59,-0.240726,0.00150347,0.00473161,-0.245501
160,1.6,-0.242964,0.00154336,0.00469927,-0.247891
161,1.61,-0.244219,0.0015797,0.00466464,-0.249291
162,1.62,-0.244492,0.00161224,0.00462806,-0.249701
163,1.63,-0.243789,0.00164075,0.00458989,-0.249127
164,1.64,-0.242117,0.00166502,0.00455054,-0.247576
165,1.65,-0.23949,0.00168486,0.00451049,-0.24506
166,1.66,-0.235922,0.00170008,0.00447021,-0.241595
167,1.67,-0.231433,0.00171053,0.00443024,-0.237201
168,1.68,-0.226047,0.0017161,0.00439114,-0.231899
169,1.69,-0.219789,0.00171666,0.00435349,-0.225716
170,1.7,-0.212689,0.00171213,0.00431792,-0.218682
171,1.71,-0.204779,0.00170247,0.00428504,-0.210828
172,1.72,-0.196095,0.00168762,0.0042555,-0.202191
173,1.73,-0.186676,0.00166759,0.00422992,-0.192808
174,1.74,-0.176562,0.00164239,0.00420893,-0.18272
175,1.75,-0.165796,0.00161205,0.00419312,-0.171971
176,1.76,-0.154425,0.00157665,0.00418305,-0.160607
177,1.77,-0.142495,0.00153628,0.00417921,-0.148675
178,1.78,-0.130058,0.00149105,0.00418204,-0.136225
179,1.79,-0.117163,0.00144111,0.00419191,-0.123308
180,1.8,-0.103865,0.00138662,0.00420907,-0.109979
181,1.81,-0.0902163,0.00132777,0.00423372,-0.09629
182,1.82,-0.0762733,0.00126478,0.00426591,-0.0822977
183,1.83,-0.0620917,0.00119787,0.00430563,-0.0680583
184,1.84,-0.0477282,0.00112731,0.00435274,-0.0536286
185,1.85,-0.0332399,0.00105338,0.00440701,-0.039066
186,1.86,-0.0186841,0.00097636,0.00446815,-0.0244282
187,1.87,-0.00411798,0.00089658,0.00453573,-0.00977272
188,1.88,0.0104014,0.000814368,0.00460931,0.00484307
189,1.89,0.0248177,0.000730073,0.00468835,0.0193623
190,1.9,0.0390749,0.000644057,0.00477228,0.0337286
191,1.91,0.0531182,0.000556697,0.00486049,0.0478868
192,1.92,0.0668938,0.00046838,0.00495234,0.0617826
193,1.93,0.0803492,0.000379504,0.00504717,0.0753629
194,1.94,0.0934335,0.000290474,0.00514433,0.0885765
195,1.95,0.106097,0.000201704,0.00524313,0.101373
196,1.96,0.118293,0.00011361,0.00534293,0.113706
197,1.97,0.129976,2.66133e-05,0.00544306,0.125528
198,1.98,0.141103,-5.88642e-05,0.00554289,0.136796
199,1.99,0.151633,-0.000142401,0.00564178,0.147469
200,2,0.161527,-0.000223578,0.00573914,0.157507
201,2.01,0.170751,-0.00030198,0.00583437,0.166876
202,2.02,0.179272,-0.000377198,0.00592693,0.175541
203,2.03,0.187059,-0.00044883,0.00601626,0.183472
204,2.04,0.194086,-0.000516485,0.00610186,0.190642
205,2.05,0.200328,-0.000579782,0.00618324,0.197027
206,2.06,0.205767,-0.000638355,0.00625993,0.202605
207,2.07,0.210383,-0.00069185,0.00633152,0.207358
208,2.08,0.214163,-0.000739933,0.00639758,0.211271
209,2.09,0.217096,-0.000782285,0.00645775,0.214334
210,2.1,0.219175,-0.000818609,0.00651167,0.216539
211,2.11,0.220395,-0.000848628,0.00655903,0.217881
212,2.12,0.220757,-0.000872089,0.00659953,0.218358
213,2.13,0.220262,-0.000888762,0.00663291,0.217974
214,2.14,0.218916,-0.000898443,0.00665895,0.216733
215,2.15,0.216729,-0.000900953,0.00667745,0.214644
216,2.16,0.213714,-0.000896142,0.00668825,0.21172
217,2.17,0.209885,-0.00088389,0.0066912,0.207976
218,2.18,0.205262,-0.000864103,0.00668621,0.20343
219,2.19,0.199867,-0.000836721,0.00667321,0.198104
220,2.2,0.193724,-0.000801712,0.00665218,0.192023
221,2.21,0.18686,-0.000759078,0.00662311,0.185212
222,2.22,0.179306,-0.00070885,0.00658606,0.177703
223,2.23,0.171094,-0.000651094,0.00654109,0.169529
224,2.24,0.16226,-0.000585908,0.00648833,0.160723
225,2.25,0.152842,-0.00051342,0.00642794,0.151323
226,2.26,0.142877,-0.000433795,0.00636011,0.14137
227,2.27,0.132409,-0.000347225,0.0062851,0.130903
228,2.28,0.12148,-0.000253939,0.00620319,0.119967
229,2.29,0.110135,-0.000154194,0.00611471,0.108607
230,2.3,0.0984211,-4.82795e-05,0.00602004,0.0968681
231,2.31,0.0863847,6.34857e-05,0.00591963,0.0847989
232,2.32,0.074075,0.000180752,0.00581396,0.0724479
233,2.33,0.0615412,0.000303143,0.00570356,0.0598648
234,2.34,0.0488335,0.000430253,0.00558904,0.0470997
235,2.35,0.0360024,0.000561652,0.00547105,0.0342036
236,2.36,0.0230988,0.000696883,0.00535031,0.0212276
237,2.37,0.0101735,0.000835467,0.00522761,0.00822284
238,2.38,-0.00272268,0.000976902,0.0051038,-0.00475955
239,2.39,-0.0155394,0.00112067,0.0049798,-0.0176688
240,2.4,-0.0282268,0.00126622,0.00485659,-0.0304545
241,2.41,-0.0407356,0.001413,0.00473521,-0.0430671
242,2.42,-0.0530177,0.00156044,0.00461678,-0.0554579
243,2.43,-0.0650258,0.00170795,0.00450246,-0.0675792
244,2.44,-0.0767141,0.00185493,0.00439345,-0.0793845
245,2.45,-0.0880381,0.00200077,0.00429098,-0.0908289
246,2.46,-0.0989551,0.00214487,0.00419627,-0.101869
247,2.47,-0.109424,0.0022866,0.00411051,-0.112463
248,2.48,-0.119405,0.00242534,0.00403485,-0.122571
249,2.49,-0.128863,0.00256047,0.00397029,-0.132156
250,2.5,-0.137761,0.00269136,0.00391774,-0.141182
251,2.51,-0.146067,0.00281741,0.00387787,-0.149616
252,2.52,-0.153752,0.002938,0.00385114,-0.157427
253,2.53,-0.160787,0.00305253,0.00383778,-0.164587
254,2.54,-0.167148,0.00316041,0.00383772,-0.17107
255,2.55,-0.172814,0.00326106,0.00385063,-0.176855
256,2.56,-0.177764,0.00335393,0.00387591,-0.18192
257,2.57,-0.181982,0.00343846,0.00391277,-0.186248
258,2.58,-0.185455,0.00351413,0.00396019,-0.189826
259,2.59,-0.188173,0.00358044,0.00401703,-0.192643
260,2.6,-0.190127,0.00363691,0.00408203,-0.19469
261,2.61,-0.191314,0.00368309,0.00415388,-0.195962
262,2.62,-0.191732,0.00371855,0.00423125,-0.196458
263,2.63,-0.191384,0.00374289,0.00431283,-0.196178
264,2.64,-0.190272,0.00375575,0.00439733,-0.195126
265,2.65,-0.188406,0.0037568,0.00448353,-0.193309
266,2.66,-0.185796,0.00374574,0.00457027,-0.190738
267,2.67,-0.182455,0.0037223,0.00465648,-0.187425
268,2.68,-0.1784,0.00368627,0.00474115,-0.183386
269,2.69,-0.17365,0.00363745,0.00482337,-0.17864
270,2.7,-0.168226,0.00357571,0.00490233,-0.173208
271,2.71,-0.162153,0.00350092,0.00497728,-0.167114
272,2.72,-0.155457,0.00341303,0.00504758,-0.160383
273,2.73,-0.148169,0.00331201,0.00511264,-0.153046
274,2.74,-0.140318,0.00319788,0.00517199,-0.145132
275,2.75,-0.131939,0.00307069,0.00522521,-0.136676
276,2.76,-0.123067,0.00293056,0.00527198,-0.127712
277,2.77,-0.11374,0.00277763,0.00531203,-0.118277
278,2.78,-0.103996,0.00261208,0.00534519,-0.10841
279,2.79,-0.0938756,0.00243416,0.00537135,-0.0981519
280,2.8,-0.0834208,0.00224412,0.00539049,-0.0875435
281,2.81,-0.0726746,0.00204229,0.00540265,-0.0766281
282,2.82,-0.0616809,0.00182902,0.00540794,-0.0654496
283,2.83,-0.0504846,0.00160471,0.00540656,-0.0540528
284,2.84,-0.0391311,0.0013698,0.00539877,-0.0424832
285,2.85,-0.0276663,0.00112476,0.0053849,-0.030787
286,2.86,-0.0161365,0.000870091,0.00536537,-0.0190104
287,2.87,-0.00458808,0.000606351,0.00534066,-0.00720005
288,2.88,0.00693281,0.000334118,0.00531132,0.0045976
289,2.89,0.0183801,5.40043e-05,0.00527797,0.0163362
290,2.9,0.0297083,-0.000233347,0.00524132,0.02797
291,2.91,0.0408723,-0.000527265,0.00520211,0.0394535
292,2.92,0.0518281,-0.000827048,0.00516117,0.0507421
293,2.93,0.0625324,-0.00113197,0.00511937,0.0617923
294,2.94,0.0729432,-0.0014413,0.00507762,0.0725613
295,2.95,0.0830195,-0.00175425,0.00503689,0.0830079
296,2.96,0.0927221,-0.00207004,0.00499815,0.0930921
297,2.97,0.102013,-0.00238789,0.0049624,0.102776
298,2.98,0.110857,-0.00270696,0.0049306,0.112022
299,2.99,0.119219,-0.00302644,0.00490371,0.120795
300,3,0.127067,-0.00334549,0.00488263,0.129064
