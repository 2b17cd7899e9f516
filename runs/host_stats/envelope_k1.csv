tap,r,model_cdf,rice_cdf
0,0.005,1.92285e-05,1.8394e-05
0,0.025,0.000459123,0.000459849
0,0.045,0.00150408,0.00148991
0,0.065,0.00312819,0.00310856
0,0.085,0.00534714,0.00531577
0,0.105,0.00816069,0.00811142
0,0.125,0.0115732,0.0114953
0,0.145,0.0155696,0.0154671
0,0.165,0.0201553,0.0200262
0,0.185,0.0253333,0.0251717
0,0.205,0.0310906,0.0309026
0,0.225,0.0374344,0.037217
0,0.245,0.0443351,0.044113
0,0.265,0.0518295,0.0515876
0,0.285,0.0598946,0.0596375
0,0.305,0.0685417,0.0682584
0,0.325,0.0777334,0.0774451
0,0.345,0.087492,0.0871915
0,0.365,0.0978043,0.0974906
0,0.385,0.108644,0.108334
0,0.405,0.120016,0.119712
0,0.425,0.131886,0.131614
0,0.445,0.144264,0.144028
0,0.465,0.15711,0.15694
0,0.485,0.170431,0.170336
0,0.505,0.184251,0.184199
0,0.525,0.198501,0.198511
0,0.545,0.213181,0.213253
0,0.565,0.228261,0.228404
0,0.585,0.243709,0.243943
0,0.605,0.259479,0.259846
0,0.625,0.275612,0.276088
0,0.645,0.29209,0.292643
0,0.665,0.308808,0.309483
0,0.685,0.325832,0.326582
0,0.705,0.343074,0.343909
0,0.725,0.360516,0.361434
0,0.745,0.378087,0.379127
0,0.765,0.395796,0.396956
0,0.785,0.413626,0.414889
0,0.805,0.43151,0.432895
0,0.825,0.449447,0.450941
0,0.845,0.467405,0.468994
0,0.865,0.485349,0.487023
0,0.885,0.503205,0.504995
0,0.905,0.521008,0.522879
0,0.925,0.538676,0.540644
0,0.945,0.556208,0.558261
0,0.965,0.573564,0.575699
0,0.985,0.590739,0.592931
0,1.005,0.607694,0.609929
0,1.025,0.624414,0.626668
0,1.045,0.640847,0.643124
0,1.065,0.656975,0.659272
0,1.085,0.672769,0.675092
0,1.105,0.68829,0.690563
0,1.125,0.703424,0.705668
0,1.145,0.718173,0.72039
0,1.165,0.732565,0.734714
0,1.185,0.746536,0.748628
0,1.205,0.760099,0.762119
0,1.225,0.773245,0.775179
0,1.245,0.785979,0.7878
0,1.265,0.79827,0.799976
0,1.285,0.810126,0.811703
0,1.305,0.821533,0.822979
0,1.325,0.832467,0.833802
0,1.345,0.84298,0.844173
0,1.365,0.853025,0.854094
0,1.385,0.862617,0.86357
0,1.405,0.871758,0.872604
0,1.425,0.880482,0.881202
0,1.445,0.888777,0.889373
0,1.465,0.896653,0.897125
0,1.485,0.90411,0.904466
0,1.505,0.911168,0.911407
0,1.525,0.917832,0.917958
0,1.545,0.924103,0.924132
0,1.565,0.93,0.92994
0,1.585,0.935537,0.935394
0,1.605,0.940744,0.940509
0,1.625,0.945621,0.945296
0,1.645,0.950164,0.94977
0,1.665,0.954411,0.953944
0,1.685,0.958364,0.957832
0,1.705,0.962038,0.961447
0,1.725,0.965444,0.964803
0,1.745,0.968598,0.967914
0,1.765,0.971503,0.970791
0,1.785,0.974191,0.97345
0,1.805,0.976666,0.975902
0,1.825,0.978947,0.978159
0,1.845,0.981034,0.980233
0,1.865,0.982945,0.982137
0,1.885,0.984691,0.983882
0,1.905,0.986277,0.985477
0,1.925,0.987718,0.986934
0,1.945,0.989034,0.988262
0,1.965,0.99023,0.98947
0,1.985,0.991315,0.990568
0,2.005,0.992294,0.991565
0,2.025,0.993174,0.992467
0,2.045,0.993959,0.993283
0,2.065,0.99467,0.994019
0,2.085,0.995303,0.994683
0,2.105,0.995867,0.99528
0,2.125,0.99638,0.995816
0,2.145,0.996833,0.996297
0,2.165,0.99723,0.996727
0,2.185,0.997586,0.997112
0,2.205,0.9979,0.997456
0,2.225,0.998176,0.997762
0,2.245,0.998419,0.998034
0,2.265,0.99863,0.998276
0,2.285,0.998816,0.99849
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
1,0.005,2.01464e-05,1.8394e-05
1,0.025,0.000464714,0.000459849
1,0.045,0.00150959,0.00148991
1,0.065,0.00314778,0.00310856
1,0.085,0.0053556,0.00531577
1,0.105,0.008175,0.00811142
1,0.125,0.0115875,0.0114953
1,0.145,0.0155867,0.0154671
1,0.165,0.0201776,0.0200262
1,0.185,0.0253579,0.0251717
1,0.205,0.0311206,0.0309026
1,0.225,0.037446,0.037217
1,0.245,0.0443489,0.044113
1,0.265,0.0518783,0.0515876
1,0.285,0.0599842,0.0596375
1,0.305,0.0686583,0.0682584
1,0.325,0.0779015,0.0774451
1,0.345,0.0876985,0.0871915
1,0.365,0.0980095,0.0974906
1,0.385,0.108882,0.108334
1,0.405,0.120216,0.119712
1,0.425,0.132088,0.131614
1,0.445,0.144467,0.144028
1,0.465,0.157367,0.15694
1,0.485,0.170751,0.170336
1,0.505,0.184613,0.184199
1,0.525,0.198928,0.198511
1,0.545,0.213591,0.213253
1,0.565,0.228658,0.228404
1,0.585,0.244138,0.243943
1,0.605,0.25998,0.259846
1,0.625,0.276185,0.276088
1,0.645,0.292627,0.292643
1,0.665,0.309356,0.309483
1,0.685,0.326325,0.326582
1,0.705,0.343501,0.343909
1,0.725,0.360965,0.361434
1,0.745,0.378534,0.379127
1,0.765,0.39624,0.396956
1,0.785,0.414051,0.414889
1,0.805,0.431954,0.432895
1,0.825,0.449901,0.450941
1,0.845,0.467878,0.468994
1,0.865,0.485835,0.487023
1,0.885,0.503708,0.504995
1,0.905,0.521502,0.522879
1,0.925,0.539171,0.540644
1,0.945,0.556726,0.558261
1,0.965,0.574124,0.575699
1,0.985,0.591315,0.592931
1,1.005,0.608292,0.609929
1,1.025,0.625045,0.626668
1,1.045,0.641487,0.643124
1,1.065,0.657631,0.659272
1,1.085,0.673446,0.675092
1,1.105,0.688953,0.690563
1,1.125,0.704091,0.705668
1,1.145,0.71884,0.72039
1,1.165,0.733189,0.734714
1,1.185,0.747162,0.748628
1,1.205,0.760723,0.762119
1,1.225,0.773851,0.775179
1,1.245,0.786557,0.7878
1,1.265,0.79877,0.799976
1,1.285,0.810556,0.811703
1,1.305,0.821913,0.822979
1,1.325,0.832823,0.833802
1,1.345,0.843271,0.844173
1,1.365,0.853291,0.854094
1,1.385,0.862873,0.86357
1,1.405,0.87203,0.872604
1,1.425,0.880767,0.881202
1,1.445,0.889045,0.889373
1,1.465,0.896894,0.897125
1,1.485,0.904325,0.904466
1,1.505,0.911346,0.911407
1,1.525,0.917975,0.917958
1,1.545,0.924235,0.924132
1,1.565,0.930124,0.92994
1,1.585,0.93565,0.935394
1,1.605,0.940844,0.940509
1,1.625,0.945712,0.945296
1,1.645,0.950271,0.94977
1,1.665,0.954499,0.953944
1,1.685,0.958436,0.957832
1,1.705,0.962104,0.961447
1,1.725,0.9655,0.964803
1,1.745,0.968642,0.967914
1,1.765,0.971553,0.970791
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
1,2.045,0.993995,0.993283
1,2.065,0.994709,0.994019
1,2.085,0.995348,0.994683
1,2.105,0.995915,0.99528
1,2.125,0.996424,0.995816
1,2.145,0.996876,0.996297
1,2.165,0.997273,0.996727
1,2.185,0.997624,0.997112
1,2.205,0.997931,0.997456
1,2.225,0.998207,0.997762
1,2.245,0.998448,0.998034
1,2.265,0.998661,0.998276
1,2.285,0.998845,0.99849
1,2.305,0.999004,0.998679
1,2.325,0.999141,0.998847
1,2.345,0.999259,0.998995
1,2.365,0.999364,0.999125
1,2.385,0.999452,0.99924
1,2.405,0.999528,0.99934
1,2.425,0.999594,0.999428
1,2.445,0.999652,0.999505
1,2.465,0.999704,0.999573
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
2,0.005,1.719e-05,1.8394e-05
2,0.025,0.000463653,0.000459849
2,0.045,0.00150651,0.00148991
2,0.065,0.00315715,0.00310856
2,0.085,0.00538952,0.00531577
2,0.105,0.00822554,0.00811142
2,0.125,0.0116619,0.0114953
2,0.145,0.0156805,0.0154671
2,0.165,0.0203175,0.0200262
2,0.185,0.0255136,0.0251717
2,0.205,0.0313027,0.0309026
2,0.225,0.0376977,0.037217
2,0.245,0.0446518,0.044113
2,0.265,0.0521887,0.0515876
2,0.285,0.060289,0.0596375
2,0.305,0.0688967,0.0682584
2,0.325,0.0781394,0.0774451
2,0.345,0.0878889,0.0871915
2,0.365,0.0981995,0.0974906
2,0.385,0.109087,0.108334
2,0.405,0.120441,0.119712
2,0.425,0.132335,0.131614
2,0.445,0.144716,0.144028
2,0.465,0.157586,0.15694
2,0.485,0.17095,0.170336
2,0.505,0.18478,0.184199
2,0.525,0.199034,0.198511
2,0.545,0.213723,0.213253
2,0.565,0.22881,0.228404
2,0.585,0.244271,0.243943
2,0.605,0.260073,0.259846
2,0.625,0.276163,0.276088
2,0.645,0.292559,0.292643
2,0.665,0.309247,0.309483
2,0.685,0.326262,0.326582
2,0.705,0.343486,0.343909
2,0.725,0.360853,0.361434
2,0.745,0.378443,0.379127
2,0.765,0.396127,0.396956
2,0.785,0.413941,0.414889
2,0.805,0.431856,0.432895
2,0.825,0.449783,0.450941
2,0.845,0.467765,0.468994
2,0.865,0.485682,0.487023
2,0.885,0.503515,0.504995
2,0.905,0.521297,0.522879
2,0.925,0.538902,0.540644
2,0.945,0.556388,0.558261
2,0.965,0.573744,0.575699
2,0.985,0.590895,0.592931
2,1.005,0.607855,0.609929
2,1.025,0.624529,0.626668
2,1.045,0.640959,0.643124
2,1.065,0.657074,0.659272
2,1.085,0.672913,0.675092
2,1.105,0.68843,0.690563
2,1.125,0.70355,0.705668
2,1.145,0.718271,0.72039
2,1.165,0.732631,0.734714
2,1.185,0.746594,0.748628
2,1.205,0.760156,0.762119
2,1.225,0.773271,0.775179
2,1.245,0.785952,0.7878
2,1.265,0.798199,0.799976
2,1.285,0.809999,0.811703
2,1.305,0.821366,0.822979
2,1.325,0.832329,0.833802
2,1.345,0.842826,0.844173
2,1.365,0.852878,0.854094
2,1.385,0.862486,0.86357
2,1.405,0.871666,0.872604
2,1.425,0.880386,0.881202
2,1.445,0.888688,0.889373
2,1.465,0.896569,0.897125
2,1.485,0.904023,0.904466
2,1.505,0.911056,0.911407
2,1.525,0.917708,0.917958
2,1.545,0.923975,0.924132
2,1.565,0.929861,0.92994
2,1.585,0.935417,0.935394
2,1.605,0.940627,0.940509
2,1.625,0.945503,0.945296
2,1.645,0.950057,0.94977
2,1.665,0.954317,0.953944
2,1.685,0.958278,0.957832
2,1.705,0.961941,0.961447
2,1.725,0.965334,0.964803
2,1.745,0.968455,0.967914
2,1.765,0.971358,0.970791
2,1.785,0.974043,0.97345
2,1.805,0.976523,0.975902
2,1.825,0.978801,0.978159
2,1.845,0.9809,0.980233
2,1.865,0.982797,0.982137
2,1.885,0.984531,0.983882
2,1.905,0.986121,0.985477
2,1.925,0.987573,0.986934
2,1.945,0.988901,0.988262
2,1.965,0.990099,0.98947
2,1.985,0.991185,0.990568
2,2.005,0.992163,0.991565
2,2.025,0.993049,0.992467
2,2.045,0.993847,0.993283
2,2.065,0.994552,0.994019
2,2.085,0.995199,0.994683
2,2.105,0.995783,0.99528
2,2.125,0.9963,0.995816
2,2.145,0.996761,0.996297
2,2.165,0.997167,0.996727
2,2.185,0.997534,0.997112
2,2.205,0.997858,0.997456
2,2.225,0.99814,0.997762
2,2.245,0.998384,0.998034
2,2.265,0.998598,0.998276
2,2.285,0.998786,0.99849
2,2.305,0.998952,0.998679
2,2.325,0.999098,0.998847
2,2.345,0.999222,0.998995
2,2.365,0.999334,0.999125
2,2.385,0.99943,0.99924
2,2.405,0.999511,0.99934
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
3,0.005,1.98483e-05,1.8394e-05
3,0.025,0.000463259,0.000459849
3,0.045,0.00149915,0.00148991
3,0.065,0.00314308,0.00310856
3,0.085,0.00538392,0.00531577
3,0.105,0.00820636,0.00811142
3,0.125,0.0116394,0.0114953
3,0.145,0.0156608,0.0154671
3,0.165,0.0202477,0.0200262
3,0.185,0.0254669,0.0251717
3,0.205,0.0312519,0.0309026
3,0.225,0.0376186,0.037217
3,0.245,0.0445832,0.044113
3,0.265,0.0520943,0.0515876
3,0.285,0.0601676,0.0596375
3,0.305,0.0688491,0.0682584
3,0.325,0.0780627,0.0774451
3,0.345,0.0878675,0.0871915
3,0.365,0.098227,0.0974906
3,0.385,0.109093,0.108334
3,0.405,0.120521,0.119712
3,0.425,0.132422,0.131614
3,0.445,0.144814,0.144028
3,0.465,0.157695,0.15694
3,0.485,0.171079,0.170336
3,0.505,0.184891,0.184199
3,0.525,0.199129,0.198511
3,0.545,0.213822,0.213253
3,0.565,0.22888,0.228404
3,0.585,0.244392,0.243943
3,0.605,0.260198,0.259846
3,0.625,0.276327,0.276088
3,0.645,0.292812,0.292643
3,0.665,0.309567,0.309483
3,0.685,0.326584,0.326582
3,0.705,0.343826,0.343909
3,0.725,0.361282,0.361434
3,0.745,0.378844,0.379127
3,0.765,0.396638,0.396956
3,0.785,0.414471,0.414889
3,0.805,0.432359,0.432895
3,0.825,0.450323,0.450941
3,0.845,0.468285,0.468994
3,0.865,0.486185,0.487023
3,0.885,0.504026,0.504995
3,0.905,0.521786,0.522879
3,0.925,0.539495,0.540644
3,0.945,0.557028,0.558261
3,0.965,0.574357,0.575699
3,0.985,0.591544,0.592931
3,1.005,0.608515,0.609929
3,1.025,0.625215,0.626668
3,1.045,0.641644,0.643124
3,1.065,0.657786,0.659272
3,1.085,0.673583,0.675092
3,1.105,0.689088,0.690563
3,1.125,0.704222,0.705668
3,1.145,0.718957,0.72039
3,1.165,0.733373,0.734714
3,1.185,0.747373,0.748628
3,1.205,0.760941,0.762119
3,1.225,0.77412,0.775179
3,1.245,0.786843,0.7878
3,1.265,0.799116,0.799976
3,1.285,0.810938,0.811703
3,1.305,0.822286,0.822979
3,1.325,0.833175,0.833802
3,1.345,0.843631,0.844173
3,1.365,0.853624,0.854094
3,1.385,0.863186,0.86357
3,1.405,0.872319,0.872604
3,1.425,0.881013,0.881202
3,1.445,0.889299,0.889373
3,1.465,0.897167,0.897125
3,1.485,0.904625,0.904466
3,1.505,0.911674,0.911407
3,1.525,0.918308,0.917958
3,1.545,0.924552,0.924132
3,1.565,0.930444,0.92994
3,1.585,0.935977,0.935394
3,1.605,0.941139,0.940509
3,1.625,0.945985,0.945296
3,1.645,0.950495,0.94977
3,1.665,0.954715,0.953944
3,1.685,0.958662,0.957832
3,1.705,0.962311,0.961447
3,1.725,0.965687,0.964803
3,1.745,0.968823,0.967914
3,1.765,0.971733,0.970791
3,1.785,0.974414,0.97345
3,1.805,0.976879,0.975902
3,1.825,0.979147,0.978159
3,1.845,0.981215,0.980233
3,1.865,0.983115,0.982137
3,1.885,0.984858,0.983882
3,1.905,0.986446,0.985477
3,1.925,0.987894,0.986934
3,1.945,0.9892,0.988262
3,1.965,0.990386,0.98947
3,1.985,0.99146,0.990568
3,2.005,0.992427,0.991565
3,2.025,0.993302,0.992467
3,2.045,0.99409,0.993283
3,2.065,0.994798,0.994019
3,2.085,0.995432,0.994683
3,2.105,0.995987,0.99528
3,2.125,0.996475,0.995816
3,2.145,0.996913,0.996297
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
4,0.005,2.28524e-05,1.8394e-05
4,0.025,0.00046742,0.000459849
4,0.045,0.00151445,0.00148991
4,0.065,0.00317055,0.00310856
4,0.085,0.00539448,0.00531577
4,0.105,0.00821871,0.00811142
4,0.125,0.0116507,0.0114953
4,0.145,0.0156429,0.0154671
4,0.165,0.0202701,0.0200262
4,0.185,0.0254702,0.0251717
4,0.205,0.0312284,0.0309026
4,0.225,0.0376105,0.037217
4,0.245,0.0445533,0.044113
4,0.265,0.0520753,0.0515876
4,0.285,0.0601555,0.0596375
4,0.305,0.068816,0.0682584
4,0.325,0.0780789,0.0774451
4,0.345,0.0878078,0.0871915
4,0.365,0.0981253,0.0974906
4,0.385,0.109028,0.108334
4,0.405,0.120372,0.119712
4,0.425,0.132329,0.131614
4,0.445,0.144735,0.144028
4,0.465,0.15763,0.15694
4,0.485,0.170976,0.170336
4,0.505,0.184813,0.184199
4,0.525,0.199029,0.198511
4,0.545,0.213696,0.213253
4,0.565,0.228751,0.228404
4,0.585,0.244144,0.243943
4,0.605,0.259973,0.259846
4,0.625,0.276119,0.276088
4,0.645,0.292623,0.292643
4,0.665,0.309334,0.309483
4,0.685,0.326373,0.326582
4,0.705,0.343603,0.343909
4,0.725,0.360997,0.361434
4,0.745,0.378543,0.379127
4,0.765,0.396282,0.396956
4,0.785,0.414047,0.414889
4,0.805,0.43197,0.432895
4,0.825,0.449955,0.450941
4,0.845,0.467899,0.468994
4,0.865,0.48585,0.487023
4,0.885,0.503761,0.504995
4,0.905,0.521583,0.522879
4,0.925,0.539278,0.540644
4,0.945,0.556872,0.558261
4,0.965,0.574259,0.575699
4,0.985,0.59144,0.592931
4,1.005,0.608385,0.609929
4,1.025,0.62511,0.626668
4,1.045,0.641528,0.643124
4,1.065,0.657689,0.659272
4,1.085,0.673559,0.675092
4,1.105,0.689024,0.690563
4,1.125,0.704178,0.705668
4,1.145,0.71895,0.72039
4,1.165,0.733274,0.734714
4,1.185,0.74721,0.748628
4,1.205,0.760742,0.762119
4,1.225,0.77387,0.775179
4,1.245,0.786559,0.7878
4,1.265,0.798773,0.799976
4,1.285,0.810567,0.811703
4,1.305,0.82194,0.822979
4,1.325,0.832834,0.833802
4,1.345,0.843283,0.844173
4,1.365,0.853299,0.854094
4,1.385,0.862865,0.86357
4,1.405,0.872024,0.872604
4,1.425,0.880742,0.881202
4,1.445,0.889037,0.889373
4,1.465,0.896911,0.897125
4,1.485,0.904361,0.904466
4,1.505,0.911406,0.911407
4,1.525,0.91806,0.917958
4,1.545,0.924326,0.924132
4,1.565,0.930212,0.92994
4,1.585,0.935758,0.935394
4,1.605,0.94096,0.940509
4,1.625,0.945838,0.945296
4,1.645,0.950393,0.94977
4,1.665,0.954633,0.953944
4,1.685,0.958566,0.957832
4,1.705,0.962225,0.961447
4,1.725,0.965613,0.964803
4,1.745,0.968738,0.967914
4,1.765,0.971623,0.970791
4,1.785,0.974288,0.97345
4,1.805,0.97675,0.975902
4,1.825,0.979016,0.978159
4,1.845,0.981089,0.980233
4,1.865,0.98299,0.982137
4,1.885,0.984727,0.983882
4,1.905,0.986324,0.985477
4,1.925,0.987775,0.986934
4,1.945,0.989092,0.988262
4,1.965,0.990292,0.98947
4,1.985,0.991377,0.990568
4,2.005,0.992357,0.991565
4,2.025,0.993234,0.992467
4,2.045,0.994024,0.993283
4,2.065,0.994735,0.994019
4,2.085,0.99537,0.994683
4,2.105,0.995928,0.99528
4,2.125,0.996428,0.995816
4,2.145,0.99687,0.996297
4,2.165,0.997269,0.996727
4,2.185,0.997622,0.997112
4,2.205,0.997929,0.997456
4,2.225,0.998203,0.997762
4,2.245,0.998442,0.998034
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
5,0.005,1.89781e-05,1.8394e-05
5,0.025,0.000453913,0.000459849
5,0.045,0.00150337,0.00148991
5,0.065,0.00314853,0.00310856
5,0.085,0.00537717,0.00531577
5,0.105,0.00819898,0.00811142
5,0.125,0.0116147,0.0114953
5,0.145,0.0156327,0.0154671
5,0.165,0.0202499,0.0200262
5,0.185,0.0254031,0.0251717
5,0.205,0.0311866,0.0309026
5,0.225,0.0375103,0.037217
5,0.245,0.0444262,0.044113
5,0.265,0.0519468,0.0515876
5,0.285,0.0599775,0.0596375
5,0.305,0.0686138,0.0682584
5,0.325,0.0778726,0.0774451
5,0.345,0.0875996,0.0871915
5,0.365,0.0979254,0.0974906
5,0.385,0.108797,0.108334
5,0.405,0.120165,0.119712
5,0.425,0.132107,0.131614
5,0.445,0.14453,0.144028
5,0.465,0.157386,0.15694
5,0.485,0.170788,0.170336
5,0.505,0.184653,0.184199
5,0.525,0.198918,0.198511
5,0.545,0.213718,0.213253
5,0.565,0.228802,0.228404
5,0.585,0.244325,0.243943
5,0.605,0.260163,0.259846
5,0.625,0.276302,0.276088
5,0.645,0.292778,0.292643
5,0.665,0.309578,0.309483
5,0.685,0.326546,0.326582
5,0.705,0.343822,0.343909
5,0.725,0.361234,0.361434
5,0.745,0.378748,0.379127
5,0.765,0.396565,0.396956
5,0.785,0.414378,0.414889
5,0.805,0.432259,0.432895
5,0.825,0.450245,0.450941
5,0.845,0.468188,0.468994
5,0.865,0.486106,0.487023
5,0.885,0.50396,0.504995
5,0.905,0.521761,0.522879
5,0.925,0.539374,0.540644
5,0.945,0.556867,0.558261
5,0.965,0.574181,0.575699
5,0.985,0.591388,0.592931
5,1.005,0.608306,0.609929
5,1.025,0.62498,0.626668
5,1.045,0.641371,0.643124
5,1.065,0.657454,0.659272
5,1.085,0.673204,0.675092
5,1.105,0.68872,0.690563
5,1.125,0.703832,0.705668
5,1.145,0.718556,0.72039
5,1.165,0.732909,0.734714
5,1.185,0.746873,0.748628
5,1.205,0.760392,0.762119
5,1.225,0.773484,0.775179
5,1.245,0.786137,0.7878
5,1.265,0.798335,0.799976
5,1.285,0.81011,0.811703
5,1.305,0.821465,0.822979
5,1.325,0.832391,0.833802
5,1.345,0.842872,0.844173
5,1.365,0.852893,0.854094
5,1.385,0.862453,0.86357
5,1.405,0.871587,0.872604
5,1.425,0.880323,0.881202
5,1.445,0.888645,0.889373
5,1.465,0.89654,0.897125
5,1.485,0.904055,0.904466
5,1.505,0.911112,0.911407
5,1.525,0.917789,0.917958
5,1.545,0.924095,0.924132
5,1.565,0.93002,0.92994
5,1.585,0.935595,0.935394
5,1.605,0.9408,0.940509
5,1.625,0.945682,0.945296
5,1.645,0.950258,0.94977
5,1.665,0.954508,0.953944
5,1.685,0.958465,0.957832
5,1.705,0.962135,0.961447
5,1.725,0.965525,0.964803
5,1.745,0.968702,0.967914
5,1.765,0.971612,0.970791
5,1.785,0.974295,0.97345
5,1.805,0.976783,0.975902
5,1.825,0.979053,0.978159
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
5,2.105,0.995901,0.99528
5,2.125,0.996403,0.995816
5,2.145,0.996846,0.996297
5,2.165,0.997244,0.996727
5,2.185,0.997594,0.997112
5,2.205,0.997905,0.997456
5,2.225,0.998183,0.997762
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
5,2.505,0.999802,0.999683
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
