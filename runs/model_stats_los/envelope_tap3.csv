r,model_cdf,rice_cdf,phasor_los_cdf
0.005,1.85132e-05,1.8394e-05,1.86785e-05
0.025,0.000466263,0.000459849,0.000466945
0.045,0.00150781,0.00148991,0.00151277
0.065,0.00314443,0.00310856,0.00315584
0.085,0.00536882,0.00531577,0.00539565
0.105,0.00819851,0.00811142,0.00823146
0.125,0.0116223,0.0114953,0.0116623
0.145,0.0156348,0.0154671,0.0156868
0.165,0.0202318,0.0200262,0.0203035
0.185,0.0254261,0.0251717,0.0255103
0.205,0.0312118,0.0309026,0.0313048
0.225,0.0375883,0.037217,0.0376839
0.245,0.044525,0.044113,0.0446443
0.265,0.0520565,0.0515876,0.0521816
0.285,0.0601603,0.0596375,0.0602911
0.305,0.0688651,0.0682584,0.0689671
0.325,0.0781036,0.0774451,0.078203
0.345,0.0879235,0.0871915,0.0879915
0.365,0.0983073,0.0974906,0.0983241
0.385,0.10921,0.108334,0.109191
0.405,0.120626,0.119712,0.120583
0.425,0.132541,0.131614,0.132487
0.445,0.144923,0.144028,0.14489
0.465,0.157817,0.15694,0.157779
0.485,0.171171,0.170336,0.171138
0.505,0.184973,0.184199,0.184951
0.525,0.199212,0.198511,0.199199
0.545,0.21389,0.213253,0.213864
0.565,0.228914,0.228404,0.228925
0.585,0.244319,0.243943,0.24436
0.605,0.260085,0.259846,0.260147
0.625,0.276211,0.276088,0.276262
0.645,0.292633,0.292643,0.29268
0.665,0.309294,0.309483,0.309375
0.685,0.326275,0.326582,0.326319
0.705,0.343458,0.343909,0.343485
0.725,0.360825,0.361434,0.360845
0.745,0.378347,0.379127,0.378369
0.765,0.395993,0.396956,0.396027
0.785,0.413721,0.414889,0.413789
0.805,0.431567,0.432895,0.431626
0.825,0.449425,0.450941,0.449505
0.845,0.467312,0.468994,0.467397
0.865,0.485165,0.487023,0.485271
0.885,0.502967,0.504995,0.503096
0.905,0.520672,0.522879,0.520843
0.925,0.538284,0.540644,0.538482
0.945,0.55578,0.558261,0.555984
0.965,0.573085,0.575699,0.573321
0.985,0.590236,0.592931,0.590466
1.005,0.607173,0.609929,0.607393
1.025,0.623857,0.626668,0.624076
1.045,0.640284,0.643124,0.640491
1.065,0.656392,0.659272,0.656616
1.085,0.672188,0.675092,0.672429
1.105,0.687646,0.690563,0.68791
1.125,0.70276,0.705668,0.703041
1.145,0.717512,0.72039,0.717805
1.165,0.731855,0.734714,0.732186
1.185,0.745856,0.748628,0.746172
1.205,0.759468,0.762119,0.75975
1.225,0.772647,0.775179,0.772909
1.245,0.78538,0.7878,0.785641
1.265,0.797688,0.799976,0.797939
1.285,0.809518,0.811703,0.809798
1.305,0.820936,0.822979,0.821214
1.325,0.831911,0.833802,0.832184
1.345,0.842447,0.844173,0.842708
1.365,0.852531,0.854094,0.852786
1.385,0.862165,0.86357,0.862422
1.405,0.871365,0.872604,0.871618
1.425,0.880126,0.881202,0.880379
1.445,0.888468,0.889373,0.888711
1.465,0.89641,0.897125,0.896622
1.485,0.903961,0.904466,0.904119
1.505,0.911075,0.911407,0.911211
1.525,0.917797,0.917958,0.917909
1.545,0.924132,0.924132,0.924222
1.565,0.93008,0.92994,0.930163
1.585,0.935671,0.935394,0.935744
1.605,0.940918,0.940509,0.940975
1.625,0.945796,0.945296,0.945872
1.645,0.950368,0.94977,0.950445
1.665,0.954623,0.953944,0.95471
1.685,0.958603,0.957832,0.958679
1.705,0.962301,0.961447,0.962365
1.725,0.965724,0.964803,0.965783
1.745,0.96888,0.967914,0.968946
1.765,0.971798,0.970791,0.971868
1.785,0.974494,0.97345,0.974561
1.805,0.976969,0.975902,0.977039
1.825,0.97924,0.978159,0.979314
1.845,0.981329,0.980233,0.981399
1.865,0.983243,0.982137,0.983306
1.885,0.984987,0.983882,0.985046
1.905,0.986569,0.985477,0.986632
1.925,0.988013,0.986934,0.988073
1.945,0.989322,0.988262,0.98938
1.965,0.990515,0.98947,0.990563
1.985,0.991588,0.990568,0.991632
2.005,0.992559,0.991565,0.992595
2.025,0.993429,0.992467,0.993462
2.045,0.994209,0.993283,0.994239
2.065,0.994907,0.994019,0.994935
2.085,0.995531,0.994683,0.995557
2.105,0.996094,0.99528,0.996112
2.125,0.996599,0.995816,0.996605
2.145,0.99704,0.996297,0.997043
2.165,0.997424,0.996727,0.99743
2.185,0.997766,0.997112,0.997772
2.205,0.998067,0.997456,0.998073
2.225,0.998332,0.997762,0.998338
2.245,0.998565,0.998034,0.99857
2.265,0.998765,0.998276,0.998772
2.285,0.998943,0.99849,0.998949
2.305,0.999095,0.998679,0.999103
2.325,0.99923,0.998847,0.999236
2.345,0.999346,0.998995,0.999352
2.365,0.999446,0.999125,0.999451
2.385,0.999534,0.99924,0.999537
2.405,0.99961,0.99934,0.99961
2.425,0.999672,0.999428,0.999673
2.445,0.999726,0.999505,0.999727
2.465,0.999771,0.999573,0.999772
2.485,0.999811,0.999631,0.999811
2.505,0.999844,0.999683,0.999843
2.525,0.999873,0.999727,0.999871
2.545,0.999896,0.999766,0.999894
2.565,0.999915,0.999799,0.999913
2.585,0.999931,0.999828,0.999929
2.605,0.999944,0.999853,0.999942
2.625,0.999955,0.999875,0.999953
2.645,0.999963,0.999893,0.999962
2.665,0.99997,0.999909,0.99997
2.685,0.999977,0.999923,0.999976
2.705,0.999981,0.999935,0.999981
2.725,0.999985,0.999945,0.999985
2.745,0.999989,0.999953,0.999988
2.765,0.999992,0.99996,0.999991
2.785,0.999993,0.999967,0.999993
2.805,0.999995,0.999972,0.999994
2.825,0.999996,0.999976,0.999996
2.845,0.999997,0.99998,0.999997
2.865,0.999997,0.999983,0.999997
2.885,0.999998,0.999986,0.999998
2.905,0.999999,0.999988,0.999999
2.925,0.999999,0.99999,0.999999
2.945,0.999999,0.999992,0.999999
2.965,0.999999,0.999993,0.999999
2.985,1,0.999994,1
3.005,1,0.999995,1
3.025,1,0.999996,1
3.045,1,0.999997,1
3.065,1,0.999997,1
3.085,1,0.999998,1
3.105,1,0.999998,1
3.125,1,0.999999,1
3.145,1,0.999999,1
3.165,1,0.999999,1
3.185,1,0.999999,1
3.205,1,0.999999,1
3.225,1,0.999999,1
3.245,1,1,1
3.265,1,1,1
3.285,1,1,1
3.305,1,1,1
3.325,1,1,1
3.345,1,1,1
3.365,1,1,1
3.385,1,1,1
3.405,1,1,1
3.425,1,1,1
3.445,1,1,1
3.465,1,1,1
3.485,1,1,1
3.505,1,1,1
3.525,1,1,1
3.545,1,1,1
3.565,1,1,1
3.585,1,1,1
3.605,1,1,1
3.625,1,1,1
3.645,1,1,1
3.665,1,1,1
3.685,1,1,1
3.705,1,1,1
3.725,1,1,1
3.745,1,1,1
3.765,1,1,1
3.785,1,1,1
3.805,1,1,1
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
