tap,r,model_cdf,rice_cdf
0,0.005,1.19209e-08,1.25004e-08
0,0.025,1.78814e-07,3.21857e-07
0,0.045,6.91414e-07,1.11527e-06
0,0.065,1.49012e-06,2.57518e-06
0,0.085,2.8491e-06,5.01978e-06
0,0.105,5.01871e-06,8.94782e-06
0,0.125,8.76188e-06,1.51053e-05
0,0.145,1.51277e-05,2.45787e-05
0,0.165,2.60949e-05,3.89222e-05
0,0.185,4.17829e-05,6.03249e-05
0,0.205,6.5887e-05,9.18295e-05
0,0.225,0.000101364,0.000137611
0,0.245,0.000153875,0.000203326
0,0.265,0.000227606,0.000296546
0,0.285,0.000333238,0.000427282
0,0.305,0.000484538,0.000608606
0,0.325,0.000708652,0.000857388
0,0.345,0.0010199,0.00119512
0,0.365,0.00145667,0.00164887
0,0.385,0.00204321,0.00225228
0,0.405,0.00281821,0.00304665
0,0.425,0.00383592,0.00408201
0,0.445,0.00515362,0.00541825
0,0.465,0.00684378,0.00712601
0,0.485,0.00902195,0.00928751
0,0.505,0.0117574,0.0119971
0,0.525,0.0151595,0.0153615
0,0.545,0.0194008,0.0194994
0,0.565,0.0245484,0.0245406
0,0.585,0.0307326,0.030625
0,0.605,0.0381303,0.0378999
0,0.625,0.0468886,0.0465174
0,0.645,0.0571866,0.0566308
0,0.665,0.0691167,0.0683904
0,0.685,0.0828588,0.0819382
0,0.705,0.0985704,0.0974032
0,0.725,0.116298,0.114895
0,0.745,0.136158,0.134499
0,0.765,0.158132,0.156269
0,0.785,0.182237,0.180227
0,0.805,0.208416,0.206351
0,0.825,0.23661,0.23458
0,0.845,0.266833,0.264808
0,0.865,0.298811,0.296883
0,0.885,0.332331,0.330613
0,0.905,0.367192,0.365762
0,0.925,0.403134,0.402061
0,0.945,0.439977,0.439212
0,0.965,0.477251,0.476892
0,0.985,0.514763,0.514766
0,1.005,0.552162,0.552495
0,1.025,0.589117,0.589743
0,1.045,0.625293,0.626186
0,1.065,0.660438,0.661524
0,1.085,0.694224,0.695485
0,1.105,0.726448,0.72783
0,1.125,0.75692,0.758362
0,1.145,0.785465,0.786926
0,1.165,0.812,0.813411
0,1.185,0.836401,0.837749
0,1.205,0.858717,0.859916
0,1.225,0.878914,0.879925
0,1.245,0.897058,0.897827
0,1.265,0.91319,0.913701
0,1.285,0.927359,0.927651
0,1.305,0.939728,0.939802
0,1.325,0.950417,0.950293
0,1.345,0.959574,0.959269
0,1.365,0.967343,0.966881
0,1.385,0.973852,0.97328
0,1.405,0.979245,0.978611
0,1.425,0.983682,0.983013
0,1.445,0.987329,0.986616
0,1.465,0.990239,0.989538
0,1.485,0.992548,0.991888
0,1.505,0.994371,0.99376
0,1.525,0.99578,0.995239
0,1.545,0.996871,0.996397
0,1.565,0.997707,0.997295
0,1.585,0.998339,0.997986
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
1,0.045,3.93391e-07,1.11527e-06
1,0.065,9.41753e-07,2.57518e-06
1,0.085,2.16961e-06,5.01978e-06
1,0.105,4.13656e-06,8.94782e-06
1,0.125,7.36713e-06,1.51053e-05
1,0.145,1.30177e-05,2.45787e-05
1,0.165,2.21848e-05,3.89222e-05
1,0.185,3.71218e-05,6.03249e-05
1,0.205,5.9557e-05,9.18295e-05
1,0.225,9.37462e-05,0.000137611
1,0.245,0.000145864,0.000203326
1,0.265,0.000220311,0.000296546
1,0.285,0.000332451,0.000427282
1,0.305,0.00048945,0.000608606
1,0.325,0.0007128,0.000857388
1,0.345,0.00102044,0.00119512
1,0.365,0.0014439,0.00164887
1,0.385,0.00201924,0.00225228
1,0.405,0.00278999,0.00304665
1,0.425,0.00380863,0.00408201
1,0.445,0.0051387,0.00541825
1,0.465,0.00684499,0.00712601
1,0.485,0.00901948,0.00928751
1,0.505,0.0117463,0.0119971
1,0.525,0.0151535,0.0153615
1,0.545,0.0193559,0.0194994
1,0.565,0.0244891,0.0245406
1,0.585,0.0306829,0.030625
1,0.605,0.0380741,0.0378999
1,0.625,0.0468222,0.0465174
1,0.645,0.0571048,0.0566308
1,0.665,0.0690526,0.0683904
1,0.685,0.0827734,0.0819382
1,0.705,0.0984468,0.0974032
1,0.725,0.116078,0.114895
1,0.745,0.13581,0.134499
1,0.765,0.157662,0.156269
1,0.785,0.181701,0.180227
1,0.805,0.207819,0.206351
1,0.825,0.235984,0.23458
1,0.845,0.265999,0.264808
1,0.865,0.297924,0.296883
1,0.885,0.331419,0.330613
1,0.905,0.366269,0.365762
1,0.925,0.402203,0.402061
1,0.945,0.438977,0.439212
1,0.965,0.476296,0.476892
1,0.985,0.513785,0.514766
1,1.005,0.551162,0.552495
1,1.025,0.588166,0.589743
1,1.045,0.624366,0.626186
1,1.065,0.659532,0.661524
1,1.085,0.69336,0.695485
1,1.105,0.725625,0.72783
1,1.125,0.756167,0.758362
1,1.145,0.784817,0.786926
1,1.165,0.811501,0.813411
1,1.185,0.836066,0.837749
1,1.205,0.858456,0.859916
1,1.225,0.87872,0.879925
1,1.245,0.896905,0.897827
1,1.265,0.913044,0.913701
1,1.285,0.927303,0.927651
1,1.305,0.939694,0.939802
1,1.325,0.950389,0.950293
1,1.345,0.959514,0.959269
1,1.365,0.967257,0.966881
1,1.385,0.973754,0.97328
1,1.405,0.979166,0.978611
1,1.425,0.983618,0.983013
1,1.445,0.98725,0.986616
1,1.465,0.990175,0.989538
1,1.485,0.992509,0.991888
1,1.505,0.994352,0.99376
1,1.525,0.995785,0.995239
1,1.545,0.99688,0.996397
1,1.565,0.997712,0.997295
1,1.585,0.998357,0.997986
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
2,0.065,8.46386e-07,2.57518e-06
2,0.085,1.87159e-06,5.01978e-06
2,0.105,3.83854e-06,8.94782e-06
2,0.125,7.1764e-06,1.51053e-05
2,0.145,1.30534e-05,2.45787e-05
2,0.165,2.29836e-05,3.89222e-05
2,0.185,3.93271e-05,6.03249e-05
2,0.205,6.21796e-05,9.18295e-05
2,0.225,9.74298e-05,0.000137611
2,0.245,0.000147843,0.000203326
2,0.265,0.000222147,0.000296546
2,0.285,0.000329518,0.000427282
2,0.305,0.000485575,0.000608606
2,0.325,0.000711513,0.000857388
2,0.345,0.00102314,0.00119512
2,0.365,0.00145072,0.00164887
2,0.385,0.00202848,0.00225228
2,0.405,0.00280272,0.00304665
2,0.425,0.0038152,0.00408201
2,0.445,0.00512708,0.00541825
2,0.465,0.00684177,0.00712601
2,0.485,0.00901377,0.00928751
2,0.505,0.0117375,0.0119971
2,0.525,0.0151472,0.0153615
2,0.545,0.0193688,0.0194994
2,0.565,0.024462,0.0245406
2,0.585,0.0306408,0.030625
2,0.605,0.0380516,0.0378999
2,0.625,0.0468293,0.0465174
2,0.645,0.0570771,0.0566308
2,0.665,0.0689835,0.0683904
2,0.685,0.0827326,0.0819382
2,0.705,0.0983891,0.0974032
2,0.725,0.116053,0.114895
2,0.745,0.135788,0.134499
2,0.765,0.15762,0.156269
2,0.785,0.181652,0.180227
2,0.805,0.207797,0.206351
2,0.825,0.235922,0.23458
2,0.845,0.266088,0.264808
2,0.865,0.297937,0.296883
2,0.885,0.331392,0.330613
2,0.905,0.366372,0.365762
2,0.925,0.402361,0.402061
2,0.945,0.439262,0.439212
2,0.965,0.47659,0.476892
2,0.985,0.514142,0.514766
2,1.005,0.551648,0.552495
2,1.025,0.588579,0.589743
2,1.045,0.624811,0.626186
2,1.065,0.660003,0.661524
2,1.085,0.693803,0.695485
2,1.105,0.726041,0.72783
2,1.125,0.756513,0.758362
2,1.145,0.785104,0.786926
2,1.165,0.811704,0.813411
2,1.185,0.836285,0.837749
2,1.205,0.858715,0.859916
2,1.225,0.879005,0.879925
2,1.245,0.89714,0.897827
2,1.265,0.913233,0.913701
2,1.285,0.927443,0.927651
2,1.305,0.939784,0.939802
2,1.325,0.950453,0.950293
2,1.345,0.959575,0.959269
2,1.365,0.967306,0.966881
2,1.385,0.973777,0.97328
2,1.405,0.979167,0.978611
2,1.425,0.98362,0.983013
2,1.445,0.987258,0.986616
2,1.465,0.990182,0.989538
2,1.485,0.992522,0.991888
2,1.505,0.994366,0.99376
2,1.525,0.995793,0.995239
2,1.545,0.996895,0.996397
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
3,0.065,9.29832e-07,2.57518e-06
3,0.085,2.00272e-06,5.01978e-06
3,0.105,3.74317e-06,8.94782e-06
3,0.125,6.93798e-06,1.51053e-05
3,0.145,1.22905e-05,2.45787e-05
3,0.165,2.09212e-05,3.89222e-05
3,0.185,3.51667e-05,6.03249e-05
3,0.205,5.67913e-05,9.18295e-05
3,0.225,9.18627e-05,0.000137611
3,0.245,0.000143778,0.000203326
3,0.265,0.000218964,0.000296546
3,0.285,0.000330162,0.000427282
3,0.305,0.00049051,0.000608606
3,0.325,0.000713205,0.000857388
3,0.345,0.0010205,0.00119512
3,0.365,0.00144817,0.00164887
3,0.385,0.0020227,0.00225228
3,0.405,0.00279728,0.00304665
3,0.425,0.00381334,0.00408201
3,0.445,0.00513544,0.00541825
3,0.465,0.00685711,0.00712601
3,0.485,0.00903352,0.00928751
3,0.505,0.0117687,0.0119971
3,0.525,0.0152005,0.0153615
3,0.545,0.0194144,0.0194994
3,0.565,0.0245575,0.0245406
3,0.585,0.0307754,0.030625
3,0.605,0.0381946,0.0378999
3,0.625,0.0469835,0.0465174
3,0.645,0.0572422,0.0566308
3,0.665,0.0691747,0.0683904
3,0.685,0.082905,0.0819382
3,0.705,0.0985321,0.0974032
3,0.725,0.116187,0.114895
3,0.745,0.135987,0.134499
3,0.765,0.157845,0.156269
3,0.785,0.181868,0.180227
3,0.805,0.208006,0.206351
3,0.825,0.236094,0.23458
3,0.845,0.266283,0.264808
3,0.865,0.298156,0.296883
3,0.885,0.331584,0.330613
3,0.905,0.366458,0.365762
3,0.925,0.402307,0.402061
3,0.945,0.439155,0.439212
3,0.965,0.476438,0.476892
3,0.985,0.513923,0.514766
3,1.005,0.551332,0.552495
3,1.025,0.588241,0.589743
3,1.045,0.624429,0.626186
3,1.065,0.659589,0.661524
3,1.085,0.693304,0.695485
3,1.105,0.725559,0.72783
3,1.125,0.756144,0.758362
3,1.145,0.784757,0.786926
3,1.165,0.811389,0.813411
3,1.185,0.835945,0.837749
3,1.205,0.858362,0.859916
3,1.225,0.878707,0.879925
3,1.245,0.896902,0.897827
3,1.265,0.913067,0.913701
3,1.285,0.927256,0.927651
3,1.305,0.939627,0.939802
3,1.325,0.950305,0.950293
3,1.345,0.959458,0.959269
3,1.365,0.967179,0.966881
3,1.385,0.973657,0.97328
3,1.405,0.979065,0.978611
3,1.425,0.983546,0.983013
3,1.445,0.987175,0.986616
3,1.465,0.990108,0.989538
3,1.485,0.992461,0.991888
3,1.505,0.994308,0.99376
3,1.525,0.99575,0.995239
3,1.545,0.996858,0.996397
3,1.565,0.997717,0.997295
3,1.585,0.998358,0.997986
3,1.605,0.998833,0.998513
3,1.625,0.999179,0.998911
3,1.645,0.999432,0.999209
3,1.665,0.999613,0.99943
3,1.685,0.999742,0.999593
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
4,0.065,1.03712e-06,2.57518e-06
4,0.085,2.31266e-06,5.01978e-06
4,0.105,4.02927e-06,8.94782e-06
4,0.125,6.85453e-06,1.51053e-05
4,0.145,1.15037e-05,2.45787e-05
4,0.165,1.92642e-05,3.89222e-05
4,0.185,3.227e-05,6.03249e-05
4,0.205,5.20229e-05,9.18295e-05
4,0.225,8.58307e-05,0.000137611
4,0.245,0.000134039,0.000203326
4,0.265,0.000206888,0.000296546
4,0.285,0.000314736,0.000427282
4,0.305,0.000474572,0.000608606
4,0.325,0.000696516,0.000857388
4,0.345,0.00100958,0.00119512
4,0.365,0.00143665,0.00164887
4,0.385,0.0020036,0.00225228
4,0.405,0.00276289,0.00304665
4,0.425,0.00376512,0.00408201
4,0.445,0.00507702,0.00541825
4,0.465,0.00678437,0.00712601
4,0.485,0.00896062,0.00928751
4,0.505,0.0116888,0.0119971
4,0.525,0.0151131,0.0153615
4,0.545,0.0193186,0.0194994
4,0.565,0.0244462,0.0245406
4,0.585,0.0306415,0.030625
4,0.605,0.0380634,0.0378999
4,0.625,0.0469042,0.0465174
4,0.645,0.057231,0.0566308
4,0.665,0.0691388,0.0683904
4,0.685,0.082947,0.0819382
4,0.705,0.0986236,0.0974032
4,0.725,0.11626,0.114895
4,0.745,0.136095,0.134499
4,0.765,0.15789,0.156269
4,0.785,0.181891,0.180227
4,0.805,0.2081,0.206351
4,0.825,0.236238,0.23458
4,0.845,0.266298,0.264808
4,0.865,0.298145,0.296883
4,0.885,0.331528,0.330613
4,0.905,0.3664,0.365762
4,0.925,0.402317,0.402061
4,0.945,0.43915,0.439212
4,0.965,0.476337,0.476892
4,0.985,0.513853,0.514766
4,1.005,0.55136,0.552495
4,1.025,0.588359,0.589743
4,1.045,0.624773,0.626186
4,1.065,0.660026,0.661524
4,1.085,0.693866,0.695485
4,1.105,0.726155,0.72783
4,1.125,0.756631,0.758362
4,1.145,0.78522,0.786926
4,1.165,0.811829,0.813411
4,1.185,0.836337,0.837749
4,1.205,0.858704,0.859916
4,1.225,0.878931,0.879925
4,1.245,0.897146,0.897827
4,1.265,0.913273,0.913701
4,1.285,0.927489,0.927651
4,1.305,0.939787,0.939802
4,1.325,0.950428,0.950293
4,1.345,0.959585,0.959269
4,1.365,0.967305,0.966881
4,1.385,0.97379,0.97328
4,1.405,0.979205,0.978611
4,1.425,0.983652,0.983013
4,1.445,0.987286,0.986616
4,1.465,0.990215,0.989538
4,1.485,0.992546,0.991888
4,1.505,0.994378,0.99376
4,1.525,0.995809,0.995239
4,1.545,0.996912,0.996397
4,1.565,0.997754,0.997295
4,1.585,0.998383,0.997986
4,1.605,0.998849,0.998513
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
5,0.105,5.23329e-06,8.94782e-06
5,0.125,8.64267e-06,1.51053e-05
5,0.145,1.46627e-05,2.45787e-05
5,0.165,2.4116e-05,3.89222e-05
5,0.185,3.77059e-05,6.03249e-05
5,0.205,6.16074e-05,9.18295e-05
5,0.225,0.000101817,0.000137611
5,0.245,0.000158942,0.000203326
5,0.265,0.000235999,0.000296546
5,0.285,0.000350571,0.000427282
5,0.305,0.000511074,0.000608606
5,0.325,0.000735605,0.000857388
5,0.345,0.00105627,0.00119512
5,0.365,0.0014897,0.00164887
5,0.385,0.00206445,0.00225228
5,0.405,0.00285084,0.00304665
5,0.425,0.00387913,0.00408201
5,0.445,0.00516322,0.00541825
5,0.465,0.00686316,0.00712601
5,0.485,0.00905634,0.00928751
5,0.505,0.0118029,0.0119971
5,0.525,0.0152206,0.0153615
5,0.545,0.0194498,0.0194994
5,0.565,0.0245624,0.0245406
5,0.585,0.030729,0.030625
5,0.605,0.0382519,0.0378999
5,0.625,0.0470438,0.0465174
5,0.645,0.0573061,0.0566308
5,0.665,0.0692295,0.0683904
5,0.685,0.0829527,0.0819382
5,0.705,0.0985528,0.0974032
5,0.725,0.116269,0.114895
5,0.745,0.136008,0.134499
5,0.765,0.157645,0.156269
5,0.785,0.181745,0.180227
5,0.805,0.207968,0.206351
5,0.825,0.235993,0.23458
5,0.845,0.266271,0.264808
5,0.865,0.298176,0.296883
5,0.885,0.33149,0.330613
5,0.905,0.366288,0.365762
5,0.925,0.402218,0.402061
5,0.945,0.438891,0.439212
5,0.965,0.476158,0.476892
5,0.985,0.513883,0.514766
5,1.005,0.551311,0.552495
5,1.025,0.588176,0.589743
5,1.045,0.624595,0.626186
5,1.065,0.659715,0.661524
5,1.085,0.693595,0.695485
5,1.105,0.726034,0.72783
5,1.125,0.756784,0.758362
5,1.145,0.785268,0.786926
5,1.165,0.811955,0.813411
5,1.185,0.836609,0.837749
5,1.205,0.859036,0.859916
5,1.225,0.879305,0.879925
5,1.245,0.897431,0.897827
5,1.265,0.913547,0.913701
5,1.285,0.927682,0.927651
5,1.305,0.940013,0.939802
5,1.325,0.950617,0.950293
5,1.345,0.959716,0.959269
5,1.365,0.967436,0.966881
5,1.385,0.973883,0.97328
5,1.405,0.979223,0.978611
5,1.425,0.983649,0.983013
5,1.445,0.987251,0.986616
5,1.465,0.990181,0.989538
5,1.485,0.992538,0.991888
5,1.505,0.994333,0.99376
5,1.525,0.99576,0.995239
5,1.545,0.996883,0.996397
5,1.565,0.997732,0.997295
5,1.585,0.998372,0.997986
5,1.605,0.998846,0.998513
5,1.625,0.999185,0.998911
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
