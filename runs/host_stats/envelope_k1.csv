tap,r,model_cdf,rice_cdf
0,0.005,1.91689e-05,1.8394e-05
0,0.025,0.00045892,0.000459849
0,0.045,0.00150422,0.00148991
0,0.065,0.00312828,0.00310856
0,0.085,0.0053468,0.00531577
0,0.105,0.00816056,0.00811142
0,0.125,0.0115739,0.0114953
0,0.145,0.0155692,0.0154671
0,0.165,0.0201553,0.0200262
0,0.185,0.0253329,0.0251717
0,0.205,0.0310914,0.0309026
0,0.225,0.0374334,0.037217
0,0.245,0.0443357,0.044113
0,0.265,0.0518298,0.0515876
0,0.285,0.0598945,0.0596375
0,0.305,0.0685422,0.0682584
0,0.325,0.0777336,0.0774451
0,0.345,0.0874923,0.0871915
0,0.365,0.0978044,0.0974906
0,0.385,0.108643,0.108334
0,0.405,0.120016,0.119712
0,0.425,0.131886,0.131614
0,0.445,0.144265,0.144028
0,0.465,0.157111,0.15694
0,0.485,0.170429,0.170336
0,0.505,0.184252,0.184199
0,0.525,0.198501,0.198511
0,0.545,0.213181,0.213253
0,0.565,0.22826,0.228404
0,0.585,0.243709,0.243943
0,0.605,0.259478,0.259846
0,0.625,0.275611,0.276088
0,0.645,0.29209,0.292643
0,0.665,0.308808,0.309483
0,0.685,0.325833,0.326582
0,0.705,0.343074,0.343909
0,0.725,0.360518,0.361434
0,0.745,0.378087,0.379127
0,0.765,0.395797,0.396956
0,0.785,0.413626,0.414889
0,0.805,0.431511,0.432895
0,0.825,0.449446,0.450941
0,0.845,0.467406,0.468994
0,0.865,0.485349,0.487023
0,0.885,0.503206,0.504995
0,0.905,0.521009,0.522879
0,0.925,0.538676,0.540644
0,0.945,0.55621,0.558261
0,0.965,0.573565,0.575699
0,0.985,0.590739,0.592931
0,1.005,0.607696,0.609929
0,1.025,0.624415,0.626668
0,1.045,0.640847,0.643124
0,1.065,0.656975,0.659272
0,1.085,0.672769,0.675092
0,1.105,0.68829,0.690563
0,1.125,0.703424,0.705668
0,1.145,0.718172,0.72039
0,1.165,0.732565,0.734714
0,1.185,0.746535,0.748628
0,1.205,0.760099,0.762119
0,1.225,0.773246,0.775179
0,1.245,0.785981,0.7878
0,1.265,0.79827,0.799976
0,1.285,0.810127,0.811703
0,1.305,0.821532,0.822979
0,1.325,0.832468,0.833802
0,1.345,0.842979,0.844173
0,1.365,0.853026,0.854094
0,1.385,0.862617,0.86357
0,1.405,0.871757,0.872604
0,1.425,0.880481,0.881202
0,1.445,0.888777,0.889373
0,1.465,0.896653,0.897125
0,1.485,0.904109,0.904466
0,1.505,0.911168,0.911407
0,1.525,0.917831,0.917958
0,1.545,0.924103,0.924132
0,1.565,0.930001,0.92994
0,1.585,0.935537,0.935394
0,1.605,0.940744,0.940509
0,1.625,0.945622,0.945296
0,1.645,0.950164,0.94977
0,1.665,0.954411,0.953944
0,1.685,0.958364,0.957832
0,1.705,0.962038,0.961447
0,1.725,0.965446,0.964803
0,1.745,0.968599,0.967914
0,1.765,0.971503,0.970791
0,1.785,0.974191,0.97345
0,1.805,0.976666,0.975902
0,1.825,0.978947,0.978159
0,1.845,0.981035,0.980233
0,1.865,0.982945,0.982137
0,1.885,0.984691,0.983882
0,1.905,0.986277,0.985477
0,1.925,0.987718,0.986934
0,1.945,0.989033,0.988262
0,1.965,0.99023,0.98947
0,1.985,0.991316,0.990568
0,2.005,0.992294,0.991565
0,2.025,0.993174,0.992467
0,2.045,0.993959,0.993283
0,2.065,0.99467,0.994019
0,2.085,0.995303,0.994683
0,2.105,0.995867,0.99528
0,2.125,0.99638,0.995816
0,2.145,0.996832,0.996297
0,2.165,0.99723,0.996727
0,2.185,0.997586,0.997112
0,2.205,0.9979,0.997456
0,2.225,0.998176,0.997762
0,2.245,0.998419,0.998034
0,2.265,0.99863,0.998276
0,2.285,0.998817,0.99849
0,2.305,0.99898,0.998679
0,2.325,0.999122,0.998847
0,2.345,0.999249,0.998995
0,2.365,0.999357,0.999125
0,2.385,0.999452,0.99924
0,2.405,0.999533,0.99934
0,2.425,0.999605,0.999428
0,2.445,0.999665,0.999505
0,2.465,0.999718,0.999573
0,2.485,0.999761,0.999631
0,2.505,0.999799,0.999683
0,2.525,0.999831,0.999727
0,2.545,0.99986,0.999766
0,2.565,0.999883,0.999799
0,2.585,0.999903,0.999828
0,2.605,0.99992,0.999853
0,2.625,0.999934,0.999875
0,2.645,0.999946,0.999893
0,2.665,0.999956,0.999909
0,2.685,0.999965,0.999923
0,2.705,0.999971,0.999935
0,2.725,0.999977,0.999945
0,2.745,0.999982,0.999953
0,2.765,0.999985,0.99996
0,2.785,0.999988,0.999967
0,2.805,0.99999,0.999972
0,2.825,0.999992,0.999976
0,2.845,0.999993,0.99998
0,2.865,0.999995,0.999983
0,2.885,0.999996,0.999986
0,2.905,0.999996,0.999988
0,2.925,0.999997,0.99999
0,2.945,0.999998,0.999992
0,2.965,0.999998,0.999993
0,2.985,0.999998,0.999994
0,3.005,0.999999,0.999995
0,3.025,0.999999,0.999996
0,3.045,0.999999,0.999997
0,3.065,0.999999,0.999997
0,3.085,0.999999,0.999998
0,3.105,1,0.999998
0,3.125,1,0.999999
0,3.145,1,0.999999
0,3.165,1,0.999999
0,3.185,1,0.999999
0,3.205,1,0.999999
0,3.225,1,0.999999
0,3.245,1,1
0,3.265,1,1
0,3.285,1,1
0,3.305,1,1
0,3.325,1,1
0,3.345,1,1
0,3.365,1,1
0,3.385,1,1
0,3.405,1,1
0,3.425,1,1
0,3.445,1,1
0,3.465,1,1
0,3.485,1,1
0,3.505,1,1
0,3.525,1,1
0,3.545,1,1
0,3.565,1,1
0,3.585,1,1
0,3.605,1,1
0,3.625,1,1
0,3.645,1,1
0,3.665,1,1
0,3.685,1,1
0,3.705,1,1
0,3.725,1,1
0,3.745,1,1
0,3.765,1,1
0,3.785,1,1
0,3.805,1,1
0,3.825,1,1
0,3.845,1,1
0,3.865,1,1
0,3.885,1,1
0,3.905,1,1
0,3.925,1,1
0,3.945,1,1
0,3.965,1,1
0,3.985,1,1
0,4.005,1,1
0,4.025,1,1
0,4.045,1,1
0,4.065,1,1
0,4.085,1,1
0,4.105,1,1
0,4.125,1,1
0,4.145,1,1
0,4.165,1,1
0,4.185,1,1
0,4.205,1,1
0,4.225,1,1
0,4.245,1,1
0,4.265,1,1
0,4.285,1,1
0,4.305,1,1
0,4.325,1,1
0,4.345,1,1
0,4.365,1,1
0,4.385,1,1
0,4.405,1,1
0,4.425,1,1
0,4.445,1,1
0,4.465,1,1
0,4.485,1,1
1,0.005,2.01106e-05,1.8394e-05
1,0.025,0.00046494,0.000459849
1,0.045,0.0015095,0.00148991
1,0.065,0.00314764,0.00310856
1,0.085,0.00535542,0.00531577
1,0.105,0.00817521,0.00811142
1,0.125,0.011588,0.0114953
1,0.145,0.0155866,0.0154671
1,0.165,0.0201777,0.0200262
1,0.185,0.0253585,0.0251717
1,0.205,0.0311207,0.0309026
1,0.225,0.0374469,0.037217
1,0.245,0.0443491,0.044113
1,0.265,0.0518792,0.0515876
1,0.285,0.0599847,0.0596375
1,0.305,0.0686576,0.0682584
1,0.325,0.0779002,0.0774451
1,0.345,0.0876985,0.0871915
1,0.365,0.0980096,0.0974906
1,0.385,0.108883,0.108334
1,0.405,0.120217,0.119712
1,0.425,0.132087,0.131614
1,0.445,0.144466,0.144028
1,0.465,0.157367,0.15694
1,0.485,0.170751,0.170336
1,0.505,0.184612,0.184199
1,0.525,0.198929,0.198511
1,0.545,0.213591,0.213253
1,0.565,0.228658,0.228404
1,0.585,0.244136,0.243943
1,0.605,0.25998,0.259846
1,0.625,0.276185,0.276088
1,0.645,0.292627,0.292643
1,0.665,0.309355,0.309483
1,0.685,0.326325,0.326582
1,0.705,0.343501,0.343909
1,0.725,0.360964,0.361434
1,0.745,0.378534,0.379127
1,0.765,0.396238,0.396956
1,0.785,0.41405,0.414889
1,0.805,0.431954,0.432895
1,0.825,0.4499,0.450941
1,0.845,0.467877,0.468994
1,0.865,0.485837,0.487023
1,0.885,0.503709,0.504995
1,0.905,0.521501,0.522879
1,0.925,0.539171,0.540644
1,0.945,0.556726,0.558261
1,0.965,0.574125,0.575699
1,0.985,0.591315,0.592931
1,1.005,0.608293,0.609929
1,1.025,0.625046,0.626668
1,1.045,0.641485,0.643124
1,1.065,0.65763,0.659272
1,1.085,0.673446,0.675092
1,1.105,0.688952,0.690563
1,1.125,0.704091,0.705668
1,1.145,0.71884,0.72039
1,1.165,0.73319,0.734714
1,1.185,0.747161,0.748628
1,1.205,0.760723,0.762119
1,1.225,0.773851,0.775179
1,1.245,0.786556,0.7878
1,1.265,0.79877,0.799976
1,1.285,0.810555,0.811703
1,1.305,0.821913,0.822979
1,1.325,0.832822,0.833802
1,1.345,0.843271,0.844173
1,1.365,0.853292,0.854094
1,1.385,0.862872,0.86357
1,1.405,0.872029,0.872604
1,1.425,0.880767,0.881202
1,1.445,0.889046,0.889373
1,1.465,0.896894,0.897125
1,1.485,0.904325,0.904466
1,1.505,0.911347,0.911407
1,1.525,0.917975,0.917958
1,1.545,0.924235,0.924132
1,1.565,0.930124,0.92994
1,1.585,0.93565,0.935394
1,1.605,0.940844,0.940509
1,1.625,0.945711,0.945296
1,1.645,0.95027,0.94977
1,1.665,0.954498,0.953944
1,1.685,0.958436,0.957832
1,1.705,0.962104,0.961447
1,1.725,0.9655,0.964803
1,1.745,0.968642,0.967914
1,1.765,0.971552,0.970791
1,1.785,0.974232,0.97345
1,1.805,0.976709,0.975902
1,1.825,0.978985,0.978159
1,1.845,0.981078,0.980233
1,1.865,0.982985,0.982137
1,1.885,0.984723,0.983882
1,1.905,0.986307,0.985477
1,1.925,0.987747,0.986934
1,1.945,0.989064,0.988262
1,1.965,0.99026,0.98947
1,1.985,0.991347,0.990568
1,2.005,0.992323,0.991565
1,2.025,0.993206,0.992467
1,2.045,0.993996,0.993283
1,2.065,0.994708,0.994019
1,2.085,0.995348,0.994683
1,2.105,0.995914,0.99528
1,2.125,0.996424,0.995816
1,2.145,0.996875,0.996297
1,2.165,0.997273,0.996727
1,2.185,0.997625,0.997112
1,2.205,0.997931,0.997456
1,2.225,0.998207,0.997762
1,2.245,0.998448,0.998034
1,2.265,0.998661,0.998276
1,2.285,0.998845,0.99849
1,2.305,0.999004,0.998679
1,2.325,0.999141,0.998847
1,2.345,0.99926,0.998995
1,2.365,0.999364,0.999125
1,2.385,0.999452,0.99924
1,2.405,0.999528,0.99934
1,2.425,0.999595,0.999428
1,2.445,0.999652,0.999505
1,2.465,0.999705,0.999573
1,2.485,0.999748,0.999631
1,2.505,0.999787,0.999683
1,2.525,0.99982,0.999727
1,2.545,0.999848,0.999766
1,2.565,0.999873,0.999799
1,2.585,0.999894,0.999828
1,2.605,0.999912,0.999853
1,2.625,0.999928,0.999875
1,2.645,0.99994,0.999893
1,2.665,0.999951,0.999909
1,2.685,0.99996,0.999923
1,2.705,0.999968,0.999935
1,2.725,0.999974,0.999945
1,2.745,0.99998,0.999953
1,2.765,0.999984,0.99996
1,2.785,0.999987,0.999967
1,2.805,0.99999,0.999972
1,2.825,0.999992,0.999976
1,2.845,0.999993,0.99998
1,2.865,0.999995,0.999983
1,2.885,0.999996,0.999986
1,2.905,0.999997,0.999988
1,2.925,0.999997,0.99999
1,2.945,0.999998,0.999992
1,2.965,0.999998,0.999993
1,2.985,0.999999,0.999994
1,3.005,0.999999,0.999995
1,3.025,0.999999,0.999996
1,3.045,0.999999,0.999997
1,3.065,0.999999,0.999997
1,3.085,0.999999,0.999998
1,3.105,1,0.999998
1,3.125,1,0.999999
1,3.145,1,0.999999
1,3.165,1,0.999999
1,3.185,1,0.999999
1,3.205,1,0.999999
1,3.225,1,0.999999
1,3.245,1,1
1,3.265,1,1
1,3.285,1,1
1,3.305,1,1
1,3.325,1,1
1,3.345,1,1
1,3.365,1,1
1,3.385,1,1
1,3.405,1,1
1,3.425,1,1
1,3.445,1,1
1,3.465,1,1
1,3.485,1,1
1,3.505,1,1
1,3.525,1,1
1,3.545,1,1
1,3.565,1,1
1,3.585,1,1
1,3.605,1,1
1,3.625,1,1
1,3.645,1,1
1,3.665,1,1
1,3.685,1,1
1,3.705,1,1
1,3.725,1,1
1,3.745,1,1
1,3.765,1,1
1,3.785,1,1
1,3.805,1,1
1,3.825,1,1
1,3.845,1,1
1,3.865,1,1
1,3.885,1,1
1,3.905,1,1
1,3.925,1,1
1,3.945,1,1
1,3.965,1,1
1,3.985,1,1
1,4.005,1,1
1,4.025,1,1
1,4.045,1,1
1,4.065,1,1
1,4.085,1,1
1,4.105,1,1
1,4.125,1,1
1,4.145,1,1
1,4.165,1,1
1,4.185,1,1
1,4.205,1,1
1,4.225,1,1
1,4.245,1,1
1,4.265,1,1
1,4.285,1,1
1,4.305,1,1
1,4.325,1,1
1,4.345,1,1
1,4.365,1,1
1,4.385,1,1
1,4.405,1,1
1,4.425,1,1
1,4.445,1,1
1,4.465,1,1
1,4.485,1,1
2,0.005,1.71304e-05,1.8394e-05
2,0.025,0.000463581,0.000459849
2,0.045,0.00150645,0.00148991
2,0.065,0.00315702,0.00310856
2,0.085,0.00538995,0.00531577
2,0.105,0.00822576,0.00811142
2,0.125,0.0116622,0.0114953
2,0.145,0.0156809,0.0154671
2,0.165,0.0203189,0.0200262
2,0.185,0.0255154,0.0251717
2,0.205,0.0313032,0.0309026
2,0.225,0.0376997,0.037217
2,0.245,0.0446532,0.044113
2,0.265,0.0521904,0.0515876
2,0.285,0.0602909,0.0596375
2,0.305,0.0688997,0.0682584
2,0.325,0.0781431,0.0774451
2,0.345,0.0878921,0.0871915
2,0.365,0.0982034,0.0974906
2,0.385,0.109091,0.108334
2,0.405,0.120446,0.119712
2,0.425,0.13234,0.131614
2,0.445,0.144721,0.144028
2,0.465,0.157591,0.15694
2,0.485,0.170956,0.170336
2,0.505,0.184787,0.184199
2,0.525,0.199041,0.198511
2,0.545,0.21373,0.213253
2,0.565,0.228817,0.228404
2,0.585,0.244279,0.243943
2,0.605,0.26008,0.259846
2,0.625,0.276173,0.276088
2,0.645,0.292566,0.292643
2,0.665,0.309256,0.309483
2,0.685,0.32627,0.326582
2,0.705,0.343495,0.343909
2,0.725,0.360863,0.361434
2,0.745,0.378453,0.379127
2,0.765,0.396137,0.396956
2,0.785,0.413952,0.414889
2,0.805,0.431866,0.432895
2,0.825,0.449792,0.450941
2,0.845,0.467774,0.468994
2,0.865,0.485694,0.487023
2,0.885,0.503525,0.504995
2,0.905,0.521308,0.522879
2,0.925,0.538914,0.540644
2,0.945,0.556397,0.558261
2,0.965,0.573755,0.575699
2,0.985,0.590906,0.592931
2,1.005,0.607866,0.609929
2,1.025,0.624538,0.626668
2,1.045,0.64097,0.643124
2,1.065,0.657085,0.659272
2,1.085,0.672923,0.675092
2,1.105,0.688439,0.690563
2,1.125,0.703559,0.705668
2,1.145,0.71828,0.72039
2,1.165,0.73264,0.734714
2,1.185,0.746603,0.748628
2,1.205,0.760164,0.762119
2,1.225,0.773281,0.775179
2,1.245,0.785959,0.7878
2,1.265,0.798208,0.799976
2,1.285,0.810008,0.811703
2,1.305,0.821373,0.822979
2,1.325,0.832336,0.833802
2,1.345,0.842834,0.844173
2,1.365,0.852883,0.854094
2,1.385,0.862492,0.86357
2,1.405,0.871672,0.872604
2,1.425,0.880392,0.881202
2,1.445,0.888693,0.889373
2,1.465,0.896574,0.897125
2,1.485,0.904027,0.904466
2,1.505,0.91106,0.911407
2,1.525,0.917712,0.917958
2,1.545,0.92398,0.924132
2,1.565,0.929864,0.92994
2,1.585,0.935419,0.935394
2,1.605,0.94063,0.940509
2,1.625,0.945506,0.945296
2,1.645,0.95006,0.94977
2,1.665,0.95432,0.953944
2,1.685,0.958281,0.957832
2,1.705,0.961943,0.961447
2,1.725,0.965336,0.964803
2,1.745,0.968458,0.967914
2,1.765,0.97136,0.970791
2,1.785,0.974045,0.97345
2,1.805,0.976525,0.975902
2,1.825,0.978802,0.978159
2,1.845,0.980902,0.980233
2,1.865,0.982798,0.982137
2,1.885,0.984532,0.983882
2,1.905,0.986121,0.985477
2,1.925,0.987573,0.986934
2,1.945,0.988902,0.988262
2,1.965,0.9901,0.98947
2,1.985,0.991186,0.990568
2,2.005,0.992163,0.991565
2,2.025,0.99305,0.992467
2,2.045,0.993847,0.993283
2,2.065,0.994553,0.994019
2,2.085,0.995199,0.994683
2,2.105,0.995784,0.99528
2,2.125,0.996301,0.995816
2,2.145,0.996762,0.996297
2,2.165,0.997168,0.996727
2,2.185,0.997534,0.997112
2,2.205,0.997859,0.997456
2,2.225,0.99814,0.997762
2,2.245,0.998384,0.998034
2,2.265,0.998599,0.998276
2,2.285,0.998786,0.99849
2,2.305,0.998953,0.998679
2,2.325,0.999098,0.998847
2,2.345,0.999222,0.998995
2,2.365,0.999334,0.999125
2,2.385,0.99943,0.99924
2,2.405,0.999512,0.99934
2,2.425,0.999584,0.999428
2,2.445,0.999645,0.999505
2,2.465,0.999703,0.999573
2,2.485,0.999753,0.999631
2,2.505,0.999794,0.999683
2,2.525,0.999828,0.999727
2,2.545,0.999856,0.999766
2,2.565,0.999881,0.999799
2,2.585,0.9999,0.999828
2,2.605,0.999918,0.999853
2,2.625,0.999933,0.999875
2,2.645,0.999944,0.999893
2,2.665,0.999953,0.999909
2,2.685,0.999961,0.999923
2,2.705,0.999967,0.999935
2,2.725,0.999973,0.999945
2,2.745,0.999978,0.999953
2,2.765,0.999981,0.99996
2,2.785,0.999985,0.999967
2,2.805,0.999987,0.999972
2,2.825,0.99999,0.999976
2,2.845,0.999992,0.99998
2,2.865,0.999993,0.999983
2,2.885,0.999994,0.999986
2,2.905,0.999995,0.999988
2,2.925,0.999996,0.99999
2,2.945,0.999996,0.999992
2,2.965,0.999997,0.999993
2,2.985,0.999997,0.999994
2,3.005,0.999998,0.999995
2,3.025,0.999999,0.999996
2,3.045,0.999999,0.999997
2,3.065,0.999999,0.999997
2,3.085,0.999999,0.999998
2,3.105,0.999999,0.999998
2,3.125,1,0.999999
2,3.145,1,0.999999
2,3.165,1,0.999999
2,3.185,1,0.999999
2,3.205,1,0.999999
2,3.225,1,0.999999
2,3.245,1,1
2,3.265,1,1
2,3.285,1,1
2,3.305,1,1
2,3.325,1,1
2,3.345,1,1
2,3.365,1,1
2,3.385,1,1
2,3.405,1,1
2,3.425,1,1
2,3.445,1,1
2,3.465,1,1
2,3.485,1,1
2,3.505,1,1
2,3.525,1,1
2,3.545,1,1
2,3.565,1,1
2,3.585,1,1
2,3.605,1,1
2,3.625,1,1
2,3.645,1,1
2,3.665,1,1
2,3.685,1,1
2,3.705,1,1
2,3.725,1,1
2,3.745,1,1
2,3.765,1,1
2,3.785,1,1
2,3.805,1,1
2,3.825,1,1
2,3.845,1,1
2,3.865,1,1
2,3.885,1,1
2,3.905,1,1
2,3.925,1,1
2,3.945,1,1
2,3.965,1,1
2,3.985,1,1
2,4.005,1,1
2,4.025,1,1
2,4.045,1,1
2,4.065,1,1
2,4.085,1,1
2,4.105,1,1
2,4.125,1,1
2,4.145,1,1
2,4.165,1,1
2,4.185,1,1
2,4.205,1,1
2,4.225,1,1
2,4.245,1,1
2,4.265,1,1
2,4.285,1,1
2,4.305,1,1
2,4.325,1,1
2,4.345,1,1
2,4.365,1,1
2,4.385,1,1
2,4.405,1,1
2,4.425,1,1
2,4.445,1,1
2,4.465,1,1
2,4.485,1,1
3,0.005,1.97291e-05,1.8394e-05
3,0.025,0.000463581,0.000459849
3,0.045,0.00149889,0.00148991
3,0.065,0.00314316,0.00310856
3,0.085,0.00538392,0.00531577
3,0.105,0.00820693,0.00811142
3,0.125,0.0116397,0.0114953
3,0.145,0.0156606,0.0154671
3,0.165,0.020248,0.0200262
3,0.185,0.0254676,0.0251717
3,0.205,0.0312523,0.0309026
3,0.225,0.0376187,0.037217
3,0.245,0.0445822,0.044113
3,0.265,0.0520951,0.0515876
3,0.285,0.0601682,0.0596375
3,0.305,0.0688477,0.0682584
3,0.325,0.0780635,0.0774451
3,0.345,0.0878678,0.0871915
3,0.365,0.0982266,0.0974906
3,0.385,0.109093,0.108334
3,0.405,0.120521,0.119712
3,0.425,0.132423,0.131614
3,0.445,0.144814,0.144028
3,0.465,0.157695,0.15694
3,0.485,0.171081,0.170336
3,0.505,0.184891,0.184199
3,0.525,0.19913,0.198511
3,0.545,0.213822,0.213253
3,0.565,0.228877,0.228404
3,0.585,0.244393,0.243943
3,0.605,0.260198,0.259846
3,0.625,0.276328,0.276088
3,0.645,0.292813,0.292643
3,0.665,0.30957,0.309483
3,0.685,0.326584,0.326582
3,0.705,0.343826,0.343909
3,0.725,0.361283,0.361434
3,0.745,0.378845,0.379127
3,0.765,0.396638,0.396956
3,0.785,0.41447,0.414889
3,0.805,0.432359,0.432895
3,0.825,0.450323,0.450941
3,0.845,0.468286,0.468994
3,0.865,0.486185,0.487023
3,0.885,0.504025,0.504995
3,0.905,0.521787,0.522879
3,0.925,0.539494,0.540644
3,0.945,0.557027,0.558261
3,0.965,0.574357,0.575699
3,0.985,0.591543,0.592931
3,1.005,0.608515,0.609929
3,1.025,0.625214,0.626668
3,1.045,0.641644,0.643124
3,1.065,0.657786,0.659272
3,1.085,0.67358,0.675092
3,1.105,0.689088,0.690563
3,1.125,0.704223,0.705668
3,1.145,0.718957,0.72039
3,1.165,0.733374,0.734714
3,1.185,0.747373,0.748628
3,1.205,0.760939,0.762119
3,1.225,0.77412,0.775179
3,1.245,0.786841,0.7878
3,1.265,0.799116,0.799976
3,1.285,0.810937,0.811703
3,1.305,0.822287,0.822979
3,1.325,0.833174,0.833802
3,1.345,0.84363,0.844173
3,1.365,0.853624,0.854094
3,1.385,0.863187,0.86357
3,1.405,0.872318,0.872604
3,1.425,0.881012,0.881202
3,1.445,0.889301,0.889373
3,1.465,0.897166,0.897125
3,1.485,0.904623,0.904466
3,1.505,0.911674,0.911407
3,1.525,0.918308,0.917958
3,1.545,0.924551,0.924132
3,1.565,0.930446,0.92994
3,1.585,0.935977,0.935394
3,1.605,0.941139,0.940509
3,1.625,0.945985,0.945296
3,1.645,0.950496,0.94977
3,1.665,0.954716,0.953944
3,1.685,0.958661,0.957832
3,1.705,0.96231,0.961447
3,1.725,0.965687,0.964803
3,1.745,0.968824,0.967914
3,1.765,0.971734,0.970791
3,1.785,0.974415,0.97345
3,1.805,0.976879,0.975902
3,1.825,0.979147,0.978159
3,1.845,0.981215,0.980233
3,1.865,0.983115,0.982137
3,1.885,0.984859,0.983882
3,1.905,0.986446,0.985477
3,1.925,0.987894,0.986934
3,1.945,0.9892,0.988262
3,1.965,0.990387,0.98947
3,1.985,0.99146,0.990568
3,2.005,0.992427,0.991565
3,2.025,0.993302,0.992467
3,2.045,0.994091,0.993283
3,2.065,0.994798,0.994019
3,2.085,0.995432,0.994683
3,2.105,0.995987,0.99528
3,2.125,0.996476,0.995816
3,2.145,0.996914,0.996297
3,2.165,0.997301,0.996727
3,2.185,0.99765,0.997112
3,2.205,0.997956,0.997456
3,2.225,0.99822,0.997762
3,2.245,0.998457,0.998034
3,2.265,0.99867,0.998276
3,2.285,0.998852,0.99849
3,2.305,0.999012,0.998679
3,2.325,0.99915,0.998847
3,2.345,0.999269,0.998995
3,2.365,0.999373,0.999125
3,2.385,0.999463,0.99924
3,2.405,0.999542,0.99934
3,2.425,0.99961,0.999428
3,2.445,0.99967,0.999505
3,2.465,0.999722,0.999573
3,2.485,0.999766,0.999631
3,2.505,0.999806,0.999683
3,2.525,0.99984,0.999727
3,2.545,0.999867,0.999766
3,2.565,0.99989,0.999799
3,2.585,0.999909,0.999828
3,2.605,0.999926,0.999853
3,2.625,0.99994,0.999875
3,2.645,0.999951,0.999893
3,2.665,0.99996,0.999909
3,2.685,0.999967,0.999923
3,2.705,0.999973,0.999935
3,2.725,0.999977,0.999945
3,2.745,0.999981,0.999953
3,2.765,0.999984,0.99996
3,2.785,0.999987,0.999967
3,2.805,0.999989,0.999972
3,2.825,0.999991,0.999976
3,2.845,0.999992,0.99998
3,2.865,0.999993,0.999983
3,2.885,0.999994,0.999986
3,2.905,0.999995,0.999988
3,2.925,0.999995,0.99999
3,2.945,0.999996,0.999992
3,2.965,0.999997,0.999993
3,2.985,0.999997,0.999994
3,3.005,0.999998,0.999995
3,3.025,0.999998,0.999996
3,3.045,0.999999,0.999997
3,3.065,0.999999,0.999997
3,3.085,0.999999,0.999998
3,3.105,1,0.999998
3,3.125,1,0.999999
3,3.145,1,0.999999
3,3.165,1,0.999999
3,3.185,1,0.999999
3,3.205,1,0.999999
3,3.225,1,0.999999
3,3.245,1,1
3,3.265,1,1
3,3.285,1,1
3,3.305,1,1
3,3.325,1,1
3,3.345,1,1
3,3.365,1,1
3,3.385,1,1
3,3.405,1,1
3,3.425,1,1
3,3.445,1,1
3,3.465,1,1
3,3.485,1,1
3,3.505,1,1
3,3.525,1,1
3,3.545,1,1
3,3.565,1,1
3,3.585,1,1
3,3.605,1,1
3,3.625,1,1
3,3.645,1,1
3,3.665,1,1
3,3.685,1,1
3,3.705,1,1
3,3.725,1,1
3,3.745,1,1
3,3.765,1,1
3,3.785,1,1
3,3.805,1,1
3,3.825,1,1
3,3.845,1,1
3,3.865,1,1
3,3.885,1,1
3,3.905,1,1
3,3.925,1,1
3,3.945,1,1
3,3.965,1,1
3,3.985,1,1
3,4.005,1,1
3,4.025,1,1
3,4.045,1,1
3,4.065,1,1
3,4.085,1,1
3,4.105,1,1
3,4.125,1,1
3,4.145,1,1
3,4.165,1,1
3,4.185,1,1
3,4.205,1,1
3,4.225,1,1
3,4.245,1,1
3,4.265,1,1
3,4.285,1,1
3,4.305,1,1
3,4.325,1,1
3,4.345,1,1
3,4.365,1,1
3,4.385,1,1
3,4.405,1,1
3,4.425,1,1
3,4.445,1,1
3,4.465,1,1
3,4.485,1,1
4,0.005,2.26617e-05,1.8394e-05
4,0.025,0.000467682,0.000459849
4,0.045,0.00151436,0.00148991
4,0.065,0.00317079,0.00310856
4,0.085,0.00539335,0.00531577
4,0.105,0.00821892,0.00811142
4,0.125,0.0116502,0.0114953
4,0.145,0.015643,0.0154671
4,0.165,0.0202704,0.0200262
4,0.185,0.0254692,0.0251717
4,0.205,0.0312289,0.0309026
4,0.225,0.0376095,0.037217
4,0.245,0.0445532,0.044113
4,0.265,0.0520752,0.0515876
4,0.285,0.0601545,0.0596375
4,0.305,0.0688159,0.0682584
4,0.325,0.078078,0.0774451
4,0.345,0.0878082,0.0871915
4,0.365,0.0981245,0.0974906
4,0.385,0.109025,0.108334
4,0.405,0.120371,0.119712
4,0.425,0.132326,0.131614
4,0.445,0.144735,0.144028
4,0.465,0.15763,0.15694
4,0.485,0.170976,0.170336
4,0.505,0.184811,0.184199
4,0.525,0.199028,0.198511
4,0.545,0.213696,0.213253
4,0.565,0.228749,0.228404
4,0.585,0.244145,0.243943
4,0.605,0.25997,0.259846
4,0.625,0.27612,0.276088
4,0.645,0.29262,0.292643
4,0.665,0.309335,0.309483
4,0.685,0.326371,0.326582
4,0.705,0.3436,0.343909
4,0.725,0.360996,0.361434
4,0.745,0.378544,0.379127
4,0.765,0.396279,0.396956
4,0.785,0.414046,0.414889
4,0.805,0.43197,0.432895
4,0.825,0.449955,0.450941
4,0.845,0.467899,0.468994
4,0.865,0.485849,0.487023
4,0.885,0.503758,0.504995
4,0.905,0.521581,0.522879
4,0.925,0.539275,0.540644
4,0.945,0.556872,0.558261
4,0.965,0.574259,0.575699
4,0.985,0.591437,0.592931
4,1.005,0.608384,0.609929
4,1.025,0.62511,0.626668
4,1.045,0.641527,0.643124
4,1.065,0.657689,0.659272
4,1.085,0.673558,0.675092
4,1.105,0.689022,0.690563
4,1.125,0.704177,0.705668
4,1.145,0.718952,0.72039
4,1.165,0.733273,0.734714
4,1.185,0.747209,0.748628
4,1.205,0.760741,0.762119
4,1.225,0.773867,0.775179
4,1.245,0.786557,0.7878
4,1.265,0.798773,0.799976
4,1.285,0.810567,0.811703
4,1.305,0.821939,0.822979
4,1.325,0.832833,0.833802
4,1.345,0.843283,0.844173
4,1.365,0.853299,0.854094
4,1.385,0.862864,0.86357
4,1.405,0.872023,0.872604
4,1.425,0.88074,0.881202
4,1.445,0.889036,0.889373
4,1.465,0.896911,0.897125
4,1.485,0.904361,0.904466
4,1.505,0.911406,0.911407
4,1.525,0.91806,0.917958
4,1.545,0.924326,0.924132
4,1.565,0.930211,0.92994
4,1.585,0.935757,0.935394
4,1.605,0.94096,0.940509
4,1.625,0.945838,0.945296
4,1.645,0.950392,0.94977
4,1.665,0.954632,0.953944
4,1.685,0.958566,0.957832
4,1.705,0.962224,0.961447
4,1.725,0.965612,0.964803
4,1.745,0.968738,0.967914
4,1.765,0.971623,0.970791
4,1.785,0.974288,0.97345
4,1.805,0.976749,0.975902
4,1.825,0.979016,0.978159
4,1.845,0.981089,0.980233
4,1.865,0.98299,0.982137
4,1.885,0.984726,0.983882
4,1.905,0.986324,0.985477
4,1.925,0.987775,0.986934
4,1.945,0.989092,0.988262
4,1.965,0.990291,0.98947
4,1.985,0.991377,0.990568
4,2.005,0.992357,0.991565
4,2.025,0.993234,0.992467
4,2.045,0.994023,0.993283
4,2.065,0.994735,0.994019
4,2.085,0.99537,0.994683
4,2.105,0.995928,0.99528
4,2.125,0.996428,0.995816
4,2.145,0.99687,0.996297
4,2.165,0.997269,0.996727
4,2.185,0.997622,0.997112
4,2.205,0.997929,0.997456
4,2.225,0.998203,0.997762
4,2.245,0.998441,0.998034
4,2.265,0.998654,0.998276
4,2.285,0.99884,0.99849
4,2.305,0.999003,0.998679
4,2.325,0.999142,0.998847
4,2.345,0.999264,0.998995
4,2.365,0.999369,0.999125
4,2.385,0.999462,0.99924
4,2.405,0.99954,0.99934
4,2.425,0.999606,0.999428
4,2.445,0.999664,0.999505
4,2.465,0.999715,0.999573
4,2.485,0.99976,0.999631
4,2.505,0.999799,0.999683
4,2.525,0.999832,0.999727
4,2.545,0.99986,0.999766
4,2.565,0.999885,0.999799
4,2.585,0.999905,0.999828
4,2.605,0.999922,0.999853
4,2.625,0.999936,0.999875
4,2.645,0.999948,0.999893
4,2.665,0.999958,0.999909
4,2.685,0.999966,0.999923
4,2.705,0.999972,0.999935
4,2.725,0.999977,0.999945
4,2.745,0.99998,0.999953
4,2.765,0.999983,0.99996
4,2.785,0.999986,0.999967
4,2.805,0.999988,0.999972
4,2.825,0.99999,0.999976
4,2.845,0.999991,0.99998
4,2.865,0.999993,0.999983
4,2.885,0.999994,0.999986
4,2.905,0.999995,0.999988
4,2.925,0.999996,0.99999
4,2.945,0.999997,0.999992
4,2.965,0.999998,0.999993
4,2.985,0.999998,0.999994
4,3.005,0.999999,0.999995
4,3.025,0.999999,0.999996
4,3.045,1,0.999997
4,3.065,1,0.999997
4,3.085,1,0.999998
4,3.105,1,0.999998
4,3.125,1,0.999999
4,3.145,1,0.999999
4,3.165,1,0.999999
4,3.185,1,0.999999
4,3.205,1,0.999999
4,3.225,1,0.999999
4,3.245,1,1
4,3.265,1,1
4,3.285,1,1
4,3.305,1,1
4,3.325,1,1
4,3.345,1,1
4,3.365,1,1
4,3.385,1,1
4,3.405,1,1
4,3.425,1,1
4,3.445,1,1
4,3.465,1,1
4,3.485,1,1
4,3.505,1,1
4,3.525,1,1
4,3.545,1,1
4,3.565,1,1
4,3.585,1,1
4,3.605,1,1
4,3.625,1,1
4,3.645,1,1
4,3.665,1,1
4,3.685,1,1
4,3.705,1,1
4,3.725,1,1
4,3.745,1,1
4,3.765,1,1
4,3.785,1,1
4,3.805,1,1
4,3.825,1,1
4,3.845,1,1
4,3.865,1,1
4,3.885,1,1
4,3.905,1,1
4,3.925,1,1
4,3.945,1,1
4,3.965,1,1
4,3.985,1,1
4,4.005,1,1
4,4.025,1,1
4,4.045,1,1
4,4.065,1,1
4,4.085,1,1
4,4.105,1,1
4,4.125,1,1
4,4.145,1,1
4,4.165,1,1
4,4.185,1,1
4,4.205,1,1
4,4.225,1,1
4,4.245,1,1
4,4.265,1,1
4,4.285,1,1
4,4.305,1,1
4,4.325,1,1
4,4.345,1,1
4,4.365,1,1
4,4.385,1,1
4,4.405,1,1
4,4.425,1,1
4,4.445,1,1
4,4.465,1,1
4,4.485,1,1
5,0.005,1.90616e-05,1.8394e-05
5,0.025,0.000453937,0.000459849
5,0.045,0.00150325,0.00148991
5,0.065,0.00314801,0.00310856
5,0.085,0.00537676,0.00531577
5,0.105,0.00819958,0.00811142
5,0.125,0.0116149,0.0114953
5,0.145,0.0156329,0.0154671
5,0.165,0.0202517,0.0200262
5,0.185,0.0254035,0.0251717
5,0.205,0.0311859,0.0309026
5,0.225,0.0375113,0.037217
5,0.245,0.0444266,0.044113
5,0.265,0.0519447,0.0515876
5,0.285,0.0599766,0.0596375
5,0.305,0.0686135,0.0682584
5,0.325,0.0778713,0.0774451
5,0.345,0.0875981,0.0871915
5,0.365,0.0979233,0.0974906
5,0.385,0.108796,0.108334
5,0.405,0.120166,0.119712
5,0.425,0.132107,0.131614
5,0.445,0.144529,0.144028
5,0.465,0.157386,0.15694
5,0.485,0.170787,0.170336
5,0.505,0.184652,0.184199
5,0.525,0.198917,0.198511
5,0.545,0.213717,0.213253
5,0.565,0.228799,0.228404
5,0.585,0.244323,0.243943
5,0.605,0.26016,0.259846
5,0.625,0.276297,0.276088
5,0.645,0.292775,0.292643
5,0.665,0.309573,0.309483
5,0.685,0.326542,0.326582
5,0.705,0.34382,0.343909
5,0.725,0.36123,0.361434
5,0.745,0.378744,0.379127
5,0.765,0.396564,0.396956
5,0.785,0.414375,0.414889
5,0.805,0.432257,0.432895
5,0.825,0.45024,0.450941
5,0.845,0.468183,0.468994
5,0.865,0.486104,0.487023
5,0.885,0.503957,0.504995
5,0.905,0.521758,0.522879
5,0.925,0.53937,0.540644
5,0.945,0.556864,0.558261
5,0.965,0.574177,0.575699
5,0.985,0.591386,0.592931
5,1.005,0.608303,0.609929
5,1.025,0.624975,0.626668
5,1.045,0.641367,0.643124
5,1.065,0.657453,0.659272
5,1.085,0.673202,0.675092
5,1.105,0.688715,0.690563
5,1.125,0.703831,0.705668
5,1.145,0.718552,0.72039
5,1.165,0.732907,0.734714
5,1.185,0.746869,0.748628
5,1.205,0.760391,0.762119
5,1.225,0.773481,0.775179
5,1.245,0.786136,0.7878
5,1.265,0.798332,0.799976
5,1.285,0.81011,0.811703
5,1.305,0.821462,0.822979
5,1.325,0.832388,0.833802
5,1.345,0.842873,0.844173
5,1.365,0.852889,0.854094
5,1.385,0.862452,0.86357
5,1.405,0.871585,0.872604
5,1.425,0.880321,0.881202
5,1.445,0.888644,0.889373
5,1.465,0.896539,0.897125
5,1.485,0.904054,0.904466
5,1.505,0.91111,0.911407
5,1.525,0.917787,0.917958
5,1.545,0.924093,0.924132
5,1.565,0.930019,0.92994
5,1.585,0.935595,0.935394
5,1.605,0.940798,0.940509
5,1.625,0.945681,0.945296
5,1.645,0.950257,0.94977
5,1.665,0.954508,0.953944
5,1.685,0.958465,0.957832
5,1.705,0.962135,0.961447
5,1.725,0.965526,0.964803
5,1.745,0.968701,0.967914
5,1.765,0.971613,0.970791
5,1.785,0.974295,0.97345
5,1.805,0.976782,0.975902
5,1.825,0.979052,0.978159
5,1.845,0.981118,0.980233
5,1.865,0.983046,0.982137
5,1.885,0.984797,0.983882
5,1.905,0.986381,0.985477
5,1.925,0.987823,0.986934
5,1.945,0.989133,0.988262
5,1.965,0.990331,0.98947
5,1.985,0.991414,0.990568
5,2.005,0.992377,0.991565
5,2.025,0.993241,0.992467
5,2.045,0.994016,0.993283
5,2.065,0.994713,0.994019
5,2.085,0.995342,0.994683
5,2.105,0.9959,0.99528
5,2.125,0.996403,0.995816
5,2.145,0.996846,0.996297
5,2.165,0.997244,0.996727
5,2.185,0.997595,0.997112
5,2.205,0.997904,0.997456
5,2.225,0.998182,0.997762
5,2.245,0.998431,0.998034
5,2.265,0.998645,0.998276
5,2.285,0.998835,0.99849
5,2.305,0.999003,0.998679
5,2.325,0.999141,0.998847
5,2.345,0.999267,0.998995
5,2.365,0.999374,0.999125
5,2.385,0.99947,0.99924
5,2.405,0.99955,0.99934
5,2.425,0.99962,0.999428
5,2.445,0.999679,0.999505
5,2.465,0.999726,0.999573
5,2.485,0.999768,0.999631
5,2.505,0.999803,0.999683
5,2.525,0.999832,0.999727
5,2.545,0.999857,0.999766
5,2.565,0.999878,0.999799
5,2.585,0.999898,0.999828
5,2.605,0.999915,0.999853
5,2.625,0.999931,0.999875
5,2.645,0.999944,0.999893
5,2.665,0.999955,0.999909
5,2.685,0.999964,0.999923
5,2.705,0.999971,0.999935
5,2.725,0.999977,0.999945
5,2.745,0.999982,0.999953
5,2.765,0.999986,0.99996
5,2.785,0.999989,0.999967
5,2.805,0.99999,0.999972
5,2.825,0.999992,0.999976
5,2.845,0.999993,0.99998
5,2.865,0.999994,0.999983
5,2.885,0.999995,0.999986
5,2.905,0.999996,0.999988
5,2.925,0.999997,0.99999
5,2.945,0.999998,0.999992
5,2.965,0.999998,0.999993
5,2.985,0.999998,0.999994
5,3.005,0.999999,0.999995
5,3.025,0.999999,0.999996
5,3.045,0.999999,0.999997
5,3.065,0.999999,0.999997
5,3.085,0.999999,0.999998
5,3.105,1,0.999998
5,3.125,1,0.999999
5,3.145,1,0.999999
5,3.165,1,0.999999
5,3.185,1,0.999999
5,3.205,1,0.999999
5,3.225,1,0.999999
5,3.245,1,1
5,3.265,1,1
5,3.285,1,1
5,3.305,1,1
5,3.325,1,1
5,3.345,1,1
5,3.365,1,1
5,3.385,1,1
5,3.405,1,1
5,3.425,1,1
5,3.445,1,1
5,3.465,1,1
5,3.485,1,1
5,3.505,1,1
5,3.525,1,1
5,3.545,1,1
5,3.565,1,1
5,3.585,1,1
5,3.605,1,1
5,3.625,1,1
5,3.645,1,1
5,3.665,1,1
5,3.685,1,1
5,3.705,1,1
5,3.725,1,1
5,3.745,1,1
5,3.765,1,1
5,3.785,1,1
5,3.805,1,1
5,3.825,1,1
5,3.845,1,1
5,3.865,1,1
5,3.885,1,1
5,3.905,1,1
5,3.925,1,1
5,3.945,1,1
5,3.965,1,1
5,3.985,1,1
5,4.005,1,1
5,4.025,1,1
5,4.045,1,1
5,4.065,1,1
5,4.085,1,1
5,4.105,1,1
5,4.125,1,1
5,4.145,1,1
5,4.165,1,1
5,4.185,1,1
5,4.205,1,1
5,4.225,1,1
5,4.245,1,1
5,4.265,1,1
5,4.285,1,1
5,4.305,1,1
5,4.325,1,1
5,4.345,1,1
5,4.365,1,1
5,4.385,1,1
5,4.405,1,1
5,4.425,1,1
5,4.445,1,1
5,4.465,1,1
5,4.485,1,1
