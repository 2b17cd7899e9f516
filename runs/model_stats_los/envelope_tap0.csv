r,model_cdf,rice_cdf,phasor_los_cdf
0.005,2.40564e-05,2.49997e-05,2.42273e-05
0.025,0.000605822,0.000624805,0.000605513
0.045,0.00196069,0.00202295,0.00196057
0.065,0.00407488,0.00421609,0.00408635
0.085,0.00695578,0.00719896,0.00697806
0.105,0.0106047,0.0109644,0.0106292
0.125,0.0150105,0.0155036,0.0150316
0.145,0.0201473,0.0208055,0.0201754
0.165,0.0260119,0.0268577,0.0260491
0.185,0.0325809,0.0336459,0.0326397
0.205,0.0398771,0.0411542,0.0399325
0.225,0.0478582,0.0493649,0.0479115
0.245,0.0565084,0.058259,0.0565593
0.265,0.0658049,0.0678159,0.0658569
0.285,0.0757055,0.0780138,0.0757841
0.305,0.0862355,0.0888293,0.0863197
0.325,0.0973595,0.100238,0.0974409
0.345,0.109031,0.112214,0.109124
0.365,0.121243,0.124732,0.121345
0.385,0.133924,0.137763,0.134078
0.405,0.14712,0.151279,0.147297
0.425,0.160735,0.165252,0.160974
0.445,0.174829,0.179651,0.175082
0.465,0.189303,0.194446,0.189592
0.485,0.204163,0.209607,0.204477
0.505,0.219357,0.225103,0.219706
0.525,0.23486,0.240902,0.23525
0.545,0.25063,0.256975,0.25108
0.565,0.266665,0.273288,0.267166
0.585,0.282944,0.289812,0.283479
0.605,0.299424,0.306515,0.299988
0.625,0.316095,0.323366,0.316665
0.645,0.332903,0.340336,0.33348
0.665,0.349827,0.357395,0.350404
0.685,0.36683,0.374513,0.367409
0.705,0.38385,0.391662,0.384467
0.725,0.400916,0.408814,0.40155
0.745,0.418007,0.425942,0.418632
0.765,0.435055,0.443019,0.435687
0.785,0.452021,0.460021,0.45269
0.805,0.46892,0.476922,0.469615
0.825,0.485763,0.4937,0.486439
0.845,0.502467,0.510331,0.50314
0.865,0.519062,0.526794,0.519695
0.885,0.535501,0.54307,0.536084
0.905,0.551716,0.559139,0.552287
0.925,0.567724,0.574983,0.568285
0.945,0.583489,0.590585,0.58406
0.965,0.598997,0.605929,0.599595
0.985,0.614274,0.621002,0.614876
1.005,0.629326,0.63579,0.629888
1.025,0.644072,0.650281,0.644617
1.045,0.658545,0.664464,0.659052
1.065,0.672694,0.678329,0.673181
1.085,0.686551,0.691867,0.686993
1.105,0.700061,0.705072,0.700482
1.125,0.713221,0.717937,0.713638
1.145,0.726014,0.730456,0.726455
1.165,0.738495,0.742626,0.738927
1.185,0.750622,0.754443,0.75105
1.205,0.76239,0.765904,0.76282
1.225,0.773801,0.777009,0.774234
1.245,0.784883,0.787757,0.78529
1.265,0.795583,0.798149,0.795989
1.285,0.805919,0.808185,0.806329
1.305,0.815928,0.817868,0.816312
1.325,0.825557,0.827201,0.825939
1.345,0.834843,0.836186,0.835212
1.365,0.843776,0.844829,0.844136
1.385,0.852364,0.853133,0.852712
1.405,0.860595,0.861103,0.860946
1.425,0.8685,0.868747,0.868843
1.445,0.876077,0.876068,0.876408
1.465,0.883308,0.883075,0.883648
1.485,0.890221,0.889774,0.890567
1.505,0.896837,0.896173,0.897174
1.525,0.903128,0.902278,0.903476
1.545,0.909124,0.908097,0.909479
1.565,0.914836,0.91364,0.915192
1.585,0.920276,0.918912,0.920623
1.605,0.925416,0.923924,0.92578
1.625,0.930301,0.928683,0.930672
1.645,0.934931,0.933198,0.935306
1.665,0.939317,0.937477,0.939692
1.685,0.943458,0.941529,0.943837
1.705,0.947374,0.945362,0.947752
1.725,0.951063,0.948984,0.951444
1.745,0.954555,0.952405,0.954923
1.765,0.957837,0.955631,0.958196
1.785,0.960928,0.958672,0.961273
1.805,0.963832,0.961536,0.964162
1.825,0.96656,0.964229,0.966871
1.845,0.969113,0.966761,0.969409
1.865,0.971508,0.969138,0.971784
1.885,0.973741,0.971368,0.974003
1.905,0.975825,0.973458,0.976074
1.925,0.977774,0.975415,0.978005
1.945,0.979585,0.977246,0.979804
1.965,0.981276,0.978958,0.981476
1.985,0.982839,0.980556,0.98303
2.005,0.984286,0.982047,0.984472
2.025,0.985632,0.983438,0.985808
2.045,0.986881,0.984732,0.987045
2.065,0.988036,0.985937,0.988188
2.085,0.98911,0.987057,0.989244
2.105,0.990096,0.988098,0.990218
2.125,0.991008,0.989063,0.991114
2.145,0.991842,0.989958,0.991939
2.165,0.992613,0.990788,0.992696
2.185,0.993316,0.991555,0.993391
2.205,0.993964,0.992265,0.994027
2.225,0.994555,0.992921,0.99461
2.245,0.995093,0.993526,0.995142
2.265,0.995586,0.994085,0.995628
2.285,0.996034,0.994599,0.99607
2.305,0.996441,0.995073,0.996473
2.325,0.996811,0.995509,0.996839
2.345,0.997146,0.995909,0.997171
2.365,0.997451,0.996277,0.997472
2.385,0.997721,0.996614,0.997744
2.405,0.997971,0.996924,0.99799
2.425,0.998193,0.997207,0.998212
2.445,0.998391,0.997466,0.998411
2.465,0.998569,0.997703,0.998591
2.485,0.998734,0.99792,0.998752
2.505,0.998877,0.998117,0.998897
2.525,0.999008,0.998297,0.999027
2.545,0.999122,0.998462,0.999142
2.565,0.999225,0.998611,0.999246
2.585,0.999317,0.998747,0.999338
2.605,0.999401,0.998871,0.99942
2.625,0.999474,0.998983,0.999492
2.645,0.999538,0.999084,0.999557
2.665,0.999595,0.999177,0.999613
2.685,0.999648,0.99926,0.999664
2.705,0.999692,0.999336,0.999708
2.725,0.999733,0.999404,0.999747
2.745,0.999769,0.999466,0.999781
2.765,0.9998,0.999522,0.999811
2.785,0.999828,0.999572,0.999837
2.805,0.999851,0.999617,0.99986
2.825,0.999872,0.999658,0.99988
2.845,0.99989,0.999695,0.999898
2.865,0.999906,0.999728,0.999913
2.885,0.999919,0.999757,0.999926
2.905,0.999932,0.999784,0.999937
2.925,0.999942,0.999808,0.999946
2.945,0.999951,0.999829,0.999955
2.965,0.999959,0.999848,0.999962
2.985,0.999965,0.999865,0.999968
3.005,0.999971,0.99988,0.999973
3.025,0.999976,0.999894,0.999978
3.045,0.999979,0.999906,0.999981
3.065,0.999983,0.999917,0.999985
3.085,0.999986,0.999926,0.999987
3.105,0.999989,0.999935,0.999989
3.125,0.999991,0.999943,0.999991
3.145,0.999993,0.999949,0.999993
3.165,0.999994,0.999955,0.999994
3.185,0.999996,0.999961,0.999995
3.205,0.999996,0.999965,0.999996
3.225,0.999997,0.99997,0.999997
3.245,0.999998,0.999973,0.999998
3.265,0.999998,0.999977,0.999998
3.285,0.999999,0.999979,0.999998
3.305,0.999999,0.999982,0.999999
3.325,0.999999,0.999984,0.999999
3.345,0.999999,0.999986,0.999999
3.365,1,0.999988,0.999999
3.385,1,0.999989,1
3.405,1,0.999991,1
3.425,1,0.999992,1
3.445,1,0.999993,1
3.465,1,0.999994,1
3.485,1,0.999995,1
3.505,1,0.999995,1
3.525,1,0.999996,1
3.545,1,0.999997,1
3.565,1,0.999997,1
3.585,1,0.999997,1
3.605,1,0.999998,1
3.625,1,0.999998,1
3.645,1,0.999998,1
3.665,1,0.999999,1
3.685,1,0.999999,1
3.705,1,0.999999,1
3.725,1,0.999999,1
3.745,1,0.999999,1
3.765,1,0.999999,1
3.785,1,0.999999,1
3.805,1,0.999999,1
3.825,1,1,1
3.845,1,1,1
3.865,1,1,1
3.885,1,1,1
3.905,1,1,1
3.925,1,1,1
3.945,1,1,1
3.965,1,1,1
3.985,1,1,1
4.005,1,1,1
4.025,1,1,1
4.045,1,1,1
4.065,1,1,1
4.085,1,1,1
4.105,1,1,1
4.125,1,1,1
4.145,1,1,1
4.165,1,1,1
4.185,1,1,1
4.205,1,1,1
4.225,1,1,1
4.245,1,1,1
4.265,1,1,1
4.285,1,1,1
4.305,1,1,1
4.325,1,1,1
4.345,1,1,1
4.365,1,1,1
4.385,1,1,1
4.405,1,1,1
4.425,1,1,1
4.445,1,1,1
4.465,1,1,1
4.485,1,1,1
