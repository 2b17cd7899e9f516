tap,r,model_cdf,rice_cdf
0,0.005,1.19209e-08,1.25004e-08
0,0.025,1.78814e-07,3.21857e-07
0,0.045,6.91414e-07,1.11527e-06
0,0.065,1.49012e-06,2.57518e-06
0,0.085,2.8491e-06,5.01978e-06
0,0.105,5.01871e-06,8.94782e-06
0,0.125,8.76188e-06,1.51053e-05
0,0.145,1.51515e-05,2.45787e-05
0,0.165,2.60949e-05,3.89222e-05
0,0.185,4.1759e-05,6.03249e-05
0,0.205,6.59585e-05,9.18295e-05
0,0.225,0.000101316,0.000137611
0,0.245,0.000153995,0.000203326
0,0.265,0.000227642,0.000296546
0,0.285,0.00033325,0.000427282
0,0.305,0.000484622,0.000608606
0,0.325,0.000708604,0.000857388
0,0.345,0.00101999,0.00119512
0,0.365,0.00145688,0.00164887
0,0.385,0.00204314,0.00225228
0,0.405,0.00281825,0.00304665
0,0.425,0.00383607,0.00408201
0,0.445,0.00515395,0.00541825
0,0.465,0.00684481,0.00712601
0,0.485,0.00902258,0.00928751
0,0.505,0.0117575,0.0119971
0,0.525,0.0151608,0.0153615
0,0.545,0.0194028,0.0194994
0,0.565,0.0245498,0.0245406
0,0.585,0.0307346,0.030625
0,0.605,0.0381324,0.0378999
0,0.625,0.0468917,0.0465174
0,0.645,0.0571898,0.0566308
0,0.665,0.0691195,0.0683904
0,0.685,0.0828629,0.0819382
0,0.705,0.0985749,0.0974032
0,0.725,0.116303,0.114895
0,0.745,0.136164,0.134499
0,0.765,0.158137,0.156269
0,0.785,0.182243,0.180227
0,0.805,0.208422,0.206351
0,0.825,0.236617,0.23458
0,0.845,0.266838,0.264808
0,0.865,0.298819,0.296883
0,0.885,0.33234,0.330613
0,0.905,0.367199,0.365762
0,0.925,0.403145,0.402061
0,0.945,0.439985,0.439212
0,0.965,0.477262,0.476892
0,0.985,0.514773,0.514766
0,1.005,0.552173,0.552495
0,1.025,0.589127,0.589743
0,1.045,0.625302,0.626186
0,1.065,0.660445,0.661524
0,1.085,0.694233,0.695485
0,1.105,0.726455,0.72783
0,1.125,0.756925,0.758362
0,1.145,0.785472,0.786926
0,1.165,0.812006,0.813411
0,1.185,0.836408,0.837749
0,1.205,0.85872,0.859916
0,1.225,0.878917,0.879925
0,1.245,0.897062,0.897827
0,1.265,0.913194,0.913701
0,1.285,0.927363,0.927651
0,1.305,0.939731,0.939802
0,1.325,0.950421,0.950293
0,1.345,0.959576,0.959269
0,1.365,0.967345,0.966881
0,1.385,0.973854,0.97328
0,1.405,0.979246,0.978611
0,1.425,0.983683,0.983013
0,1.445,0.987329,0.986616
0,1.465,0.99024,0.989538
0,1.485,0.992549,0.991888
0,1.505,0.994372,0.99376
0,1.525,0.99578,0.995239
0,1.545,0.996871,0.996397
0,1.565,0.997707,0.997295
0,1.585,0.99834,0.997986
0,1.605,0.998822,0.998513
0,1.625,0.999175,0.998911
0,1.645,0.999433,0.999209
0,1.665,0.999617,0.99943
0,1.685,0.999743,0.999593
0,1.705,0.999828,0.999712
0,1.725,0.999886,0.999797
0,1.745,0.999926,0.999859
0,1.765,0.999952,0.999902
0,1.785,0.99997,0.999933
0,1.805,0.999982,0.999955
0,1.825,0.999989,0.999969
0,1.845,0.999994,0.99998
0,1.865,0.999997,0.999986
0,1.885,0.999998,0.999991
0,1.905,0.999999,0.999994
0,1.925,1,0.999996
0,1.945,1,0.999998
0,1.965,1,0.999998
0,1.985,1,0.999999
0,2.005,1,0.999999
0,2.025,1,1
0,2.045,1,1
0,2.065,1,1
0,2.085,1,1
0,2.105,1,1
0,2.125,1,1
0,2.145,1,1
0,2.165,1,1
0,2.185,1,1
0,2.205,1,1
0,2.225,1,1
0,2.245,1,1
0,2.265,1,1
0,2.285,1,1
0,2.305,1,1
0,2.325,1,1
0,2.345,1,1
0,2.365,1,1
0,2.385,1,1
0,2.405,1,1
0,2.425,1,1
0,2.445,1,1
0,2.465,1,1
0,2.485,1,1
0,2.505,1,1
0,2.525,1,1
0,2.545,1,1
0,2.565,1,1
0,2.585,1,1
0,2.605,1,1
0,2.625,1,1
0,2.645,1,1
0,2.665,1,1
0,2.685,1,1
0,2.705,1,1
0,2.725,1,1
0,2.745,1,1
0,2.765,1,1
0,2.785,1,1
0,2.805,1,1
0,2.825,1,1
0,2.845,1,1
0,2.865,1,1
0,2.885,1,1
0,2.905,1,1
0,2.925,1,1
0,2.945,1,1
0,2.965,1,1
0,2.985,1,1
0,3.005,1,1
0,3.025,1,1
0,3.045,1,1
0,3.065,1,1
0,3.085,1,1
0,3.105,1,1
0,3.125,1,1
0,3.145,1,1
0,3.165,1,1
0,3.185,1,1
0,3.205,1,1
0,3.225,1,1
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
1,0.005,1.19209e-08,1.25004e-08
1,0.025,9.53674e-08,3.21857e-07
1,0.045,3.8147e-07,1.11527e-06
1,0.065,9.41753e-07,2.57518e-06
1,0.085,2.18153e-06,5.01978e-06
1,0.105,4.1604e-06,8.94782e-06
1,0.125,7.39098e-06,1.51053e-05
1,0.145,1.30177e-05,2.45787e-05
1,0.165,2.22206e-05,3.89222e-05
1,0.185,3.71456e-05,6.03249e-05
1,0.205,5.95331e-05,9.18295e-05
1,0.225,9.37581e-05,0.000137611
1,0.245,0.000145781,0.000203326
1,0.265,0.000220382,0.000296546
1,0.285,0.000332475,0.000427282
1,0.305,0.000489271,0.000608606
1,0.325,0.000712848,0.000857388
1,0.345,0.00102059,0.00119512
1,0.365,0.00144385,0.00164887
1,0.385,0.0020195,0.00225228
1,0.405,0.00278983,0.00304665
1,0.425,0.003809,0.00408201
1,0.445,0.00513898,0.00541825
1,0.465,0.00684488,0.00712601
1,0.485,0.00901871,0.00928751
1,0.505,0.0117461,0.0119971
1,0.525,0.0151545,0.0153615
1,0.545,0.0193551,0.0194994
1,0.565,0.0244892,0.0245406
1,0.585,0.0306822,0.030625
1,0.605,0.0380742,0.0378999
1,0.625,0.0468232,0.0465174
1,0.645,0.0571051,0.0566308
1,0.665,0.0690526,0.0683904
1,0.685,0.0827747,0.0819382
1,0.705,0.0984447,0.0974032
1,0.725,0.116076,0.114895
1,0.745,0.135811,0.134499
1,0.765,0.157664,0.156269
1,0.785,0.181701,0.180227
1,0.805,0.207819,0.206351
1,0.825,0.235983,0.23458
1,0.845,0.266,0.264808
1,0.865,0.297924,0.296883
1,0.885,0.331419,0.330613
1,0.905,0.36627,0.365762
1,0.925,0.402204,0.402061
1,0.945,0.438978,0.439212
1,0.965,0.476296,0.476892
1,0.985,0.513785,0.514766
1,1.005,0.551162,0.552495
1,1.025,0.588165,0.589743
1,1.045,0.624365,0.626186
1,1.065,0.659532,0.661524
1,1.085,0.693361,0.695485
1,1.105,0.725627,0.72783
1,1.125,0.756168,0.758362
1,1.145,0.784818,0.786926
1,1.165,0.811502,0.813411
1,1.185,0.836066,0.837749
1,1.205,0.858455,0.859916
1,1.225,0.878719,0.879925
1,1.245,0.896904,0.897827
1,1.265,0.913044,0.913701
1,1.285,0.927304,0.927651
1,1.305,0.939695,0.939802
1,1.325,0.950389,0.950293
1,1.345,0.959515,0.959269
1,1.365,0.967256,0.966881
1,1.385,0.973754,0.97328
1,1.405,0.979167,0.978611
1,1.425,0.983617,0.983013
1,1.445,0.98725,0.986616
1,1.465,0.990175,0.989538
1,1.485,0.992509,0.991888
1,1.505,0.994352,0.99376
1,1.525,0.995786,0.995239
1,1.545,0.99688,0.996397
1,1.565,0.997712,0.997295
1,1.585,0.998358,0.997986
1,1.605,0.998831,0.998513
1,1.625,0.99918,0.998911
1,1.645,0.99943,0.999209
1,1.665,0.999609,0.99943
1,1.685,0.999738,0.999593
1,1.705,0.999827,0.999712
1,1.725,0.99989,0.999797
1,1.745,0.999931,0.999859
1,1.765,0.999956,0.999902
1,1.785,0.999972,0.999933
1,1.805,0.999983,0.999955
1,1.825,0.99999,0.999969
1,1.845,0.999994,0.99998
1,1.865,0.999997,0.999986
1,1.885,0.999998,0.999991
1,1.905,0.999999,0.999994
1,1.925,0.999999,0.999996
1,1.945,0.999999,0.999998
1,1.965,1,0.999998
1,1.985,1,0.999999
1,2.005,1,0.999999
1,2.025,1,1
1,2.045,1,1
1,2.065,1,1
1,2.085,1,1
1,2.105,1,1
1,2.125,1,1
1,2.145,1,1
1,2.165,1,1
1,2.185,1,1
1,2.205,1,1
1,2.225,1,1
1,2.245,1,1
1,2.265,1,1
1,2.285,1,1
1,2.305,1,1
1,2.325,1,1
1,2.345,1,1
1,2.365,1,1
1,2.385,1,1
1,2.405,1,1
1,2.425,1,1
1,2.445,1,1
1,2.465,1,1
1,2.485,1,1
1,2.505,1,1
1,2.525,1,1
1,2.545,1,1
1,2.565,1,1
1,2.585,1,1
1,2.605,1,1
1,2.625,1,1
1,2.645,1,1
1,2.665,1,1
1,2.685,1,1
1,2.705,1,1
1,2.725,1,1
1,2.745,1,1
1,2.765,1,1
1,2.785,1,1
1,2.805,1,1
1,2.825,1,1
1,2.845,1,1
1,2.865,1,1
1,2.885,1,1
1,2.905,1,1
1,2.925,1,1
1,2.945,1,1
1,2.965,1,1
1,2.985,1,1
1,3.005,1,1
1,3.025,1,1
1,3.045,1,1
1,3.065,1,1
1,3.085,1,1
1,3.105,1,1
1,3.125,1,1
1,3.145,1,1
1,3.165,1,1
1,3.185,1,1
1,3.205,1,1
1,3.225,1,1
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
2,0.005,0,1.25004e-08
2,0.025,1.3113e-07,3.21857e-07
2,0.045,4.05312e-07,1.11527e-06
2,0.065,8.58307e-07,2.57518e-06
2,0.085,1.85966e-06,5.01978e-06
2,0.105,3.85046e-06,8.94782e-06
2,0.125,7.15256e-06,1.51053e-05
2,0.145,1.30296e-05,2.45787e-05
2,0.165,2.29359e-05,3.89222e-05
2,0.185,3.9351e-05,6.03249e-05
2,0.205,6.20961e-05,9.18295e-05
2,0.225,9.73463e-05,0.000137611
2,0.245,0.000147927,0.000203326
2,0.265,0.000222158,0.000296546
2,0.285,0.000329578,0.000427282
2,0.305,0.000485599,0.000608606
2,0.325,0.000711763,0.000857388
2,0.345,0.00102298,0.00119512
2,0.365,0.00145103,0.00164887
2,0.385,0.00202867,0.00225228
2,0.405,0.0028024,0.00304665
2,0.425,0.00381553,0.00408201
2,0.445,0.00512726,0.00541825
2,0.465,0.00684147,0.00712601
2,0.485,0.00901395,0.00928751
2,0.505,0.0117379,0.0119971
2,0.525,0.0151467,0.0153615
2,0.545,0.0193687,0.0194994
2,0.565,0.0244623,0.0245406
2,0.585,0.0306402,0.030625
2,0.605,0.0380526,0.0378999
2,0.625,0.0468295,0.0465174
2,0.645,0.0570768,0.0566308
2,0.665,0.0689832,0.0683904
2,0.685,0.0827348,0.0819382
2,0.705,0.0983881,0.0974032
2,0.725,0.116053,0.114895
2,0.745,0.135789,0.134499
2,0.765,0.15762,0.156269
2,0.785,0.181654,0.180227
2,0.805,0.207799,0.206351
2,0.825,0.235925,0.23458
2,0.845,0.26609,0.264808
2,0.865,0.297935,0.296883
2,0.885,0.331392,0.330613
2,0.905,0.366374,0.365762
2,0.925,0.402361,0.402061
2,0.945,0.439264,0.439212
2,0.965,0.47659,0.476892
2,0.985,0.514143,0.514766
2,1.005,0.551648,0.552495
2,1.025,0.588579,0.589743
2,1.045,0.624812,0.626186
2,1.065,0.660003,0.661524
2,1.085,0.693805,0.695485
2,1.105,0.726042,0.72783
2,1.125,0.756515,0.758362
2,1.145,0.785103,0.786926
2,1.165,0.811704,0.813411
2,1.185,0.836287,0.837749
2,1.205,0.858716,0.859916
2,1.225,0.879004,0.879925
2,1.245,0.89714,0.897827
2,1.265,0.913232,0.913701
2,1.285,0.927443,0.927651
2,1.305,0.939783,0.939802
2,1.325,0.950454,0.950293
2,1.345,0.959574,0.959269
2,1.365,0.967305,0.966881
2,1.385,0.973778,0.97328
2,1.405,0.979167,0.978611
2,1.425,0.98362,0.983013
2,1.445,0.987259,0.986616
2,1.465,0.990182,0.989538
2,1.485,0.992522,0.991888
2,1.505,0.994366,0.99376
2,1.525,0.995793,0.995239
2,1.545,0.996894,0.996397
2,1.565,0.997739,0.997295
2,1.585,0.99838,0.997986
2,1.605,0.99884,0.998513
2,1.625,0.999182,0.998911
2,1.645,0.999432,0.999209
2,1.665,0.999609,0.99943
2,1.685,0.999734,0.999593
2,1.705,0.999822,0.999712
2,1.725,0.999884,0.999797
2,1.745,0.999927,0.999859
2,1.765,0.999954,0.999902
2,1.785,0.999972,0.999933
2,1.805,0.999983,0.999955
2,1.825,0.99999,0.999969
2,1.845,0.999994,0.99998
2,1.865,0.999997,0.999986
2,1.885,0.999999,0.999991
2,1.905,0.999999,0.999994
2,1.925,1,0.999996
2,1.945,1,0.999998
2,1.965,1,0.999998
2,1.985,1,0.999999
2,2.005,1,0.999999
2,2.025,1,1
2,2.045,1,1
2,2.065,1,1
2,2.085,1,1
2,2.105,1,1
2,2.125,1,1
2,2.145,1,1
2,2.165,1,1
2,2.185,1,1
2,2.205,1,1
2,2.225,1,1
2,2.245,1,1
2,2.265,1,1
2,2.285,1,1
2,2.305,1,1
2,2.325,1,1
2,2.345,1,1
2,2.365,1,1
2,2.385,1,1
2,2.405,1,1
2,2.425,1,1
2,2.445,1,1
2,2.465,1,1
2,2.485,1,1
2,2.505,1,1
2,2.525,1,1
2,2.545,1,1
2,2.565,1,1
2,2.585,1,1
2,2.605,1,1
2,2.625,1,1
2,2.645,1,1
2,2.665,1,1
2,2.685,1,1
2,2.705,1,1
2,2.725,1,1
2,2.745,1,1
2,2.765,1,1
2,2.785,1,1
2,2.805,1,1
2,2.825,1,1
2,2.845,1,1
2,2.865,1,1
2,2.885,1,1
2,2.905,1,1
2,2.925,1,1
2,2.945,1,1
2,2.965,1,1
2,2.985,1,1
2,3.005,1,1
2,3.025,1,1
2,3.045,1,1
2,3.065,1,1
2,3.085,1,1
2,3.105,1,1
2,3.125,1,1
2,3.145,1,1
2,3.165,1,1
2,3.185,1,1
2,3.205,1,1
2,3.225,1,1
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
3,0.005,0,1.25004e-08
3,0.025,1.19209e-07,3.21857e-07
3,0.045,3.21865e-07,1.11527e-06
3,0.065,9.17912e-07,2.57518e-06
3,0.085,2.00272e-06,5.01978e-06
3,0.105,3.73125e-06,8.94782e-06
3,0.125,6.93798e-06,1.51053e-05
3,0.145,1.23024e-05,2.45787e-05
3,0.165,2.09093e-05,3.89222e-05
3,0.185,3.51667e-05,6.03249e-05
3,0.205,5.67794e-05,9.18295e-05
3,0.225,9.19223e-05,0.000137611
3,0.245,0.000143659,0.000203326
3,0.265,0.000218868,0.000296546
3,0.285,0.000330114,0.000427282
3,0.305,0.000490296,0.000608606
3,0.325,0.000713181,0.000857388
3,0.345,0.00102056,0.00119512
3,0.365,0.00144814,0.00164887
3,0.385,0.00202273,0.00225228
3,0.405,0.00279729,0.00304665
3,0.425,0.00381325,0.00408201
3,0.445,0.00513527,0.00541825
3,0.465,0.00685738,0.00712601
3,0.485,0.00903356,0.00928751
3,0.505,0.0117688,0.0119971
3,0.525,0.0152001,0.0153615
3,0.545,0.0194135,0.0194994
3,0.565,0.0245571,0.0245406
3,0.585,0.0307754,0.030625
3,0.605,0.0381955,0.0378999
3,0.625,0.0469842,0.0465174
3,0.645,0.0572424,0.0566308
3,0.665,0.0691742,0.0683904
3,0.685,0.0829053,0.0819382
3,0.705,0.0985316,0.0974032
3,0.725,0.116185,0.114895
3,0.745,0.135986,0.134499
3,0.765,0.157846,0.156269
3,0.785,0.181869,0.180227
3,0.805,0.208006,0.206351
3,0.825,0.236096,0.23458
3,0.845,0.266284,0.264808
3,0.865,0.298159,0.296883
3,0.885,0.331587,0.330613
3,0.905,0.366461,0.365762
3,0.925,0.402308,0.402061
3,0.945,0.439156,0.439212
3,0.965,0.476439,0.476892
3,0.985,0.513926,0.514766
3,1.005,0.551332,0.552495
3,1.025,0.588243,0.589743
3,1.045,0.624429,0.626186
3,1.065,0.659592,0.661524
3,1.085,0.693307,0.695485
3,1.105,0.725559,0.72783
3,1.125,0.756144,0.758362
3,1.145,0.784756,0.786926
3,1.165,0.811389,0.813411
3,1.185,0.835947,0.837749
3,1.205,0.858362,0.859916
3,1.225,0.878709,0.879925
3,1.245,0.896902,0.897827
3,1.265,0.913067,0.913701
3,1.285,0.927257,0.927651
3,1.305,0.939626,0.939802
3,1.325,0.950306,0.950293
3,1.345,0.959459,0.959269
3,1.365,0.967179,0.966881
3,1.385,0.973658,0.97328
3,1.405,0.979066,0.978611
3,1.425,0.983546,0.983013
3,1.445,0.987175,0.986616
3,1.465,0.990109,0.989538
3,1.485,0.992461,0.991888
3,1.505,0.994308,0.99376
3,1.525,0.99575,0.995239
3,1.545,0.996858,0.996397
3,1.565,0.997718,0.997295
3,1.585,0.998358,0.997986
3,1.605,0.998834,0.998513
3,1.625,0.999179,0.998911
3,1.645,0.999432,0.999209
3,1.665,0.999613,0.99943
3,1.685,0.999741,0.999593
3,1.705,0.99983,0.999712
3,1.725,0.999889,0.999797
3,1.745,0.999928,0.999859
3,1.765,0.999955,0.999902
3,1.785,0.999973,0.999933
3,1.805,0.999984,0.999955
3,1.825,0.99999,0.999969
3,1.845,0.999994,0.99998
3,1.865,0.999997,0.999986
3,1.885,0.999998,0.999991
3,1.905,0.999999,0.999994
3,1.925,0.999999,0.999996
3,1.945,1,0.999998
3,1.965,1,0.999998
3,1.985,1,0.999999
3,2.005,1,0.999999
3,2.025,1,1
3,2.045,1,1
3,2.065,1,1
3,2.085,1,1
3,2.105,1,1
3,2.125,1,1
3,2.145,1,1
3,2.165,1,1
3,2.185,1,1
3,2.205,1,1
3,2.225,1,1
3,2.245,1,1
3,2.265,1,1
3,2.285,1,1
3,2.305,1,1
3,2.325,1,1
3,2.345,1,1
3,2.365,1,1
3,2.385,1,1
3,2.405,1,1
3,2.425,1,1
3,2.445,1,1
3,2.465,1,1
3,2.485,1,1
3,2.505,1,1
3,2.525,1,1
3,2.545,1,1
3,2.565,1,1
3,2.585,1,1
3,2.605,1,1
3,2.625,1,1
3,2.645,1,1
3,2.665,1,1
3,2.685,1,1
3,2.705,1,1
3,2.725,1,1
3,2.745,1,1
3,2.765,1,1
3,2.785,1,1
3,2.805,1,1
3,2.825,1,1
3,2.845,1,1
3,2.865,1,1
3,2.885,1,1
3,2.905,1,1
3,2.925,1,1
3,2.945,1,1
3,2.965,1,1
3,2.985,1,1
3,3.005,1,1
3,3.025,1,1
3,3.045,1,1
3,3.065,1,1
3,3.085,1,1
3,3.105,1,1
3,3.125,1,1
3,3.145,1,1
3,3.165,1,1
3,3.185,1,1
3,3.205,1,1
3,3.225,1,1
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
4,0.005,0,1.25004e-08
4,0.025,1.19209e-07,3.21857e-07
4,0.045,4.64916e-07,1.11527e-06
4,0.065,1.0252e-06,2.57518e-06
4,0.085,2.31266e-06,5.01978e-06
4,0.105,4.01735e-06,8.94782e-06
4,0.125,6.85453e-06,1.51053e-05
4,0.145,1.15037e-05,2.45787e-05
4,0.165,1.92642e-05,3.89222e-05
4,0.185,3.2258e-05,6.03249e-05
4,0.205,5.19633e-05,9.18295e-05
4,0.225,8.58545e-05,0.000137611
4,0.245,0.000134075,0.000203326
4,0.265,0.000206971,0.000296546
4,0.285,0.000314748,0.000427282
4,0.305,0.000474811,0.000608606
4,0.325,0.000696564,0.000857388
4,0.345,0.00100961,0.00119512
4,0.365,0.00143685,0.00164887
4,0.385,0.00200374,0.00225228
4,0.405,0.00276269,0.00304665
4,0.425,0.00376487,0.00408201
4,0.445,0.00507663,0.00541825
4,0.465,0.00678364,0.00712601
4,0.485,0.00896107,0.00928751
4,0.505,0.0116881,0.0119971
4,0.525,0.0151138,0.0153615
4,0.545,0.0193192,0.0194994
4,0.565,0.0244457,0.0245406
4,0.585,0.0306409,0.030625
4,0.605,0.0380636,0.0378999
4,0.625,0.0469057,0.0465174
4,0.645,0.0572301,0.0566308
4,0.665,0.0691397,0.0683904
4,0.685,0.0829479,0.0819382
4,0.705,0.0986261,0.0974032
4,0.725,0.116263,0.114895
4,0.745,0.136096,0.134499
4,0.765,0.157892,0.156269
4,0.785,0.181893,0.180227
4,0.805,0.208103,0.206351
4,0.825,0.236239,0.23458
4,0.845,0.266301,0.264808
4,0.865,0.298148,0.296883
4,0.885,0.331531,0.330613
4,0.905,0.366404,0.365762
4,0.925,0.402321,0.402061
4,0.945,0.439154,0.439212
4,0.965,0.476342,0.476892
4,0.985,0.513855,0.514766
4,1.005,0.551366,0.552495
4,1.025,0.588362,0.589743
4,1.045,0.624776,0.626186
4,1.065,0.660028,0.661524
4,1.085,0.693866,0.695485
4,1.105,0.726159,0.72783
4,1.125,0.756635,0.758362
4,1.145,0.785223,0.786926
4,1.165,0.811831,0.813411
4,1.185,0.836339,0.837749
4,1.205,0.858707,0.859916
4,1.225,0.87893,0.879925
4,1.245,0.897148,0.897827
4,1.265,0.913274,0.913701
4,1.285,0.92749,0.927651
4,1.305,0.939788,0.939802
4,1.325,0.95043,0.950293
4,1.345,0.959587,0.959269
4,1.365,0.967306,0.966881
4,1.385,0.973791,0.97328
4,1.405,0.979205,0.978611
4,1.425,0.983652,0.983013
4,1.445,0.987286,0.986616
4,1.465,0.990214,0.989538
4,1.485,0.992546,0.991888
4,1.505,0.994378,0.99376
4,1.525,0.995809,0.995239
4,1.545,0.996912,0.996397
4,1.565,0.997754,0.997295
4,1.585,0.998382,0.997986
4,1.605,0.99885,0.998513
4,1.625,0.999188,0.998911
4,1.645,0.999433,0.999209
4,1.665,0.999608,0.99943
4,1.685,0.999734,0.999593
4,1.705,0.999822,0.999712
4,1.725,0.99988,0.999797
4,1.745,0.99992,0.999859
4,1.765,0.999949,0.999902
4,1.785,0.999968,0.999933
4,1.805,0.999982,0.999955
4,1.825,0.999989,0.999969
4,1.845,0.999993,0.99998
4,1.865,0.999995,0.999986
4,1.885,0.999997,0.999991
4,1.905,0.999998,0.999994
4,1.925,0.999999,0.999996
4,1.945,0.999999,0.999998
4,1.965,1,0.999998
4,1.985,1,0.999999
4,2.005,1,0.999999
4,2.025,1,1
4,2.045,1,1
4,2.065,1,1
4,2.085,1,1
4,2.105,1,1
4,2.125,1,1
4,2.145,1,1
4,2.165,1,1
4,2.185,1,1
4,2.205,1,1
4,2.225,1,1
4,2.245,1,1
4,2.265,1,1
4,2.285,1,1
4,2.305,1,1
4,2.325,1,1
4,2.345,1,1
4,2.365,1,1
4,2.385,1,1
4,2.405,1,1
4,2.425,1,1
4,2.445,1,1
4,2.465,1,1
4,2.485,1,1
4,2.505,1,1
4,2.525,1,1
4,2.545,1,1
4,2.565,1,1
4,2.585,1,1
4,2.605,1,1
4,2.625,1,1
4,2.645,1,1
4,2.665,1,1
4,2.685,1,1
4,2.705,1,1
4,2.725,1,1
4,2.745,1,1
4,2.765,1,1
4,2.785,1,1
4,2.805,1,1
4,2.825,1,1
4,2.845,1,1
4,2.865,1,1
4,2.885,1,1
4,2.905,1,1
4,2.925,1,1
4,2.945,1,1
4,2.965,1,1
4,2.985,1,1
4,3.005,1,1
4,3.025,1,1
4,3.045,1,1
4,3.065,1,1
4,3.085,1,1
4,3.105,1,1
4,3.125,1,1
4,3.145,1,1
4,3.165,1,1
4,3.185,1,1
4,3.205,1,1
4,3.225,1,1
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
5,0.005,0,1.25004e-08
5,0.025,7.15256e-08,3.21857e-07
5,0.045,4.17233e-07,1.11527e-06
5,0.065,1.38283e-06,2.57518e-06
5,0.085,2.82526e-06,5.01978e-06
5,0.105,5.19753e-06,8.94782e-06
5,0.125,8.61883e-06,1.51053e-05
5,0.145,1.46508e-05,2.45787e-05
5,0.165,2.41756e-05,3.89222e-05
5,0.185,3.76821e-05,6.03249e-05
5,0.205,6.1655e-05,9.18295e-05
5,0.225,0.000102079,0.000137611
5,0.245,0.000158906,0.000203326
5,0.265,0.000236166,0.000296546
5,0.285,0.000350428,0.000427282
5,0.305,0.000510955,0.000608606
5,0.325,0.000735867,0.000857388
5,0.345,0.00105658,0.00119512
5,0.365,0.00148965,0.00164887
5,0.385,0.00206388,0.00225228
5,0.405,0.00285101,0.00304665
5,0.425,0.00387889,0.00408201
5,0.445,0.00516287,0.00541825
5,0.465,0.00686307,0.00712601
5,0.485,0.00905634,0.00928751
5,0.505,0.0118024,0.0119971
5,0.525,0.0152197,0.0153615
5,0.545,0.019449,0.0194994
5,0.565,0.02456,0.0245406
5,0.585,0.0307271,0.030625
5,0.605,0.038253,0.0378999
5,0.625,0.0470432,0.0465174
5,0.645,0.0573057,0.0566308
5,0.665,0.069229,0.0683904
5,0.685,0.0829532,0.0819382
5,0.705,0.0985529,0.0974032
5,0.725,0.116271,0.114895
5,0.745,0.136009,0.134499
5,0.765,0.157643,0.156269
5,0.785,0.181745,0.180227
5,0.805,0.207969,0.206351
5,0.825,0.23599,0.23458
5,0.845,0.26627,0.264808
5,0.865,0.298177,0.296883
5,0.885,0.331489,0.330613
5,0.905,0.366288,0.365762
5,0.925,0.402219,0.402061
5,0.945,0.438891,0.439212
5,0.965,0.476161,0.476892
5,0.985,0.513882,0.514766
5,1.005,0.55131,0.552495
5,1.025,0.588175,0.589743
5,1.045,0.624591,0.626186
5,1.065,0.659716,0.661524
5,1.085,0.693596,0.695485
5,1.105,0.726031,0.72783
5,1.125,0.756784,0.758362
5,1.145,0.785269,0.786926
5,1.165,0.811956,0.813411
5,1.185,0.836609,0.837749
5,1.205,0.859036,0.859916
5,1.225,0.879305,0.879925
5,1.245,0.897427,0.897827
5,1.265,0.913546,0.913701
5,1.285,0.927682,0.927651
5,1.305,0.940012,0.939802
5,1.325,0.950617,0.950293
5,1.345,0.959716,0.959269
5,1.365,0.967437,0.966881
5,1.385,0.973883,0.97328
5,1.405,0.979223,0.978611
5,1.425,0.98365,0.983013
5,1.445,0.987251,0.986616
5,1.465,0.990181,0.989538
5,1.485,0.992537,0.991888
5,1.505,0.994333,0.99376
5,1.525,0.99576,0.995239
5,1.545,0.996883,0.996397
5,1.565,0.997732,0.997295
5,1.585,0.998372,0.997986
5,1.605,0.998846,0.998513
5,1.625,0.999186,0.998911
5,1.645,0.999413,0.999209
5,1.665,0.999584,0.99943
5,1.685,0.999717,0.999593
5,1.705,0.999806,0.999712
5,1.725,0.999868,0.999797
5,1.745,0.999914,0.999859
5,1.765,0.999947,0.999902
5,1.785,0.999969,0.999933
5,1.805,0.999982,0.999955
5,1.825,0.99999,0.999969
5,1.845,0.999993,0.99998
5,1.865,0.999995,0.999986
5,1.885,0.999997,0.999991
5,1.905,0.999998,0.999994
5,1.925,0.999998,0.999996
5,1.945,0.999999,0.999998
5,1.965,0.999999,0.999998
5,1.985,0.999999,0.999999
5,2.005,1,0.999999
5,2.025,1,1
5,2.045,1,1
5,2.065,1,1
5,2.085,1,1
5,2.105,1,1
5,2.125,1,1
5,2.145,1,1
5,2.165,1,1
5,2.185,1,1
5,2.205,1,1
5,2.225,1,1
5,2.245,1,1
5,2.265,1,1
5,2.285,1,1
5,2.305,1,1
5,2.325,1,1
5,2.345,1,1
5,2.365,1,1
5,2.385,1,1
5,2.405,1,1
5,2.425,1,1
5,2.445,1,1
5,2.465,1,1
5,2.485,1,1
5,2.505,1,1
5,2.525,1,1
5,2.545,1,1
5,2.565,1,1
5,2.585,1,1
5,2.605,1,1
5,2.625,1,1
5,2.645,1,1
5,2.665,1,1
5,2.685,1,1
5,2.705,1,1
5,2.725,1,1
5,2.745,1,1
5,2.765,1,1
5,2.785,1,1
5,2.805,1,1
5,2.825,1,1
5,2.845,1,1
5,2.865,1,1
5,2.885,1,1
5,2.905,1,1
5,2.925,1,1
5,2.945,1,1
5,2.965,1,1
5,2.985,1,1
5,3.005,1,1
5,3.025,1,1
5,3.045,1,1
5,3.065,1,1
5,3.085,1,1
5,3.105,1,1
5,3.125,1,1
5,3.145,1,1
5,3.165,1,1
5,3.185,1,1
5,3.205,1,1
5,3.225,1,1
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
