r,model_cdf,rice_cdf,phasor_los_cdf
0.005,0,1.25004e-08,2.66596e-09
0.025,4.76837e-08,3.21857e-07,7.11585e-08
0.045,1.78814e-07,1.11527e-06,2.66232e-07
0.065,4.88758e-07,2.57518e-06,6.82055e-07
0.085,1.23978e-06,5.01978e-06,1.49518e-06
0.105,2.61068e-06,8.94782e-06,3.00666e-06
0.125,4.86374e-06,1.51053e-05,5.7067e-06
0.145,9.04799e-06,2.45787e-05,1.03685e-05
0.165,1.6439e-05,3.89222e-05,1.81795e-05
0.185,2.91824e-05,6.03249e-05,3.092e-05
0.205,4.884e-05,9.18295e-05,5.12003e-05
0.225,8.07047e-05,0.000137611,8.27683e-05
0.245,0.000127447,0.000203326,0.000130901
0.265,0.000198615,0.000296546,0.000202891
0.285,0.000303555,0.000427282,0.000308637
0.305,0.000451934,0.000608606,0.000461343
0.325,0.00066855,0.000857388,0.00067833
0.345,0.000969565,0.00119512,0.00098195
0.365,0.00138798,0.00164887,0.00140059
0.385,0.00195383,0.00225228,0.00196975
0.405,0.00270643,0.00304665,0.00273314
0.425,0.00370206,0.00408201,0.00374376
0.445,0.00499732,0.00541825,0.0050649
0.465,0.00668133,0.00712601,0.00677096
0.485,0.00883672,0.00928751,0.00894812
0.505,0.0115611,0.0119971,0.0116946
0.525,0.0149673,0.0153615,0.0151204
0.545,0.0191793,0.0194994,0.0193471
0.565,0.0243541,0.0245406,0.0245062
0.585,0.0305703,0.030625,0.0307376
0.605,0.0380279,0.0378999,0.0381872
0.625,0.046827,0.0465174,0.0470037
0.645,0.0571498,0.0566308,0.0573348
0.665,0.0691252,0.0683904,0.069323
0.685,0.0829081,0.0819382,0.083101
0.705,0.0986201,0.0974032,0.0987866
0.725,0.116317,0.114895,0.116477
0.745,0.136083,0.134499,0.136246
0.765,0.157989,0.156269,0.158136
0.785,0.181989,0.180227,0.182155
0.805,0.208068,0.206351,0.208275
0.825,0.236158,0.23458,0.236428
0.845,0.266165,0.264808,0.266506
0.865,0.297989,0.296883,0.298359
0.885,0.331361,0.330613,0.331798
0.905,0.366112,0.365762,0.366598
0.925,0.401986,0.402061,0.402502
0.945,0.438675,0.439212,0.439227
0.965,0.475877,0.476892,0.476469
0.985,0.513282,0.514766,0.513912
1.005,0.550614,0.552495,0.551235
1.025,0.587531,0.589743,0.588118
1.045,0.623698,0.626186,0.624255
1.065,0.658851,0.661524,0.659358
1.085,0.692654,0.695485,0.69316
1.105,0.7249,0.72783,0.72543
1.125,0.755488,0.758362,0.75597
1.145,0.784149,0.786926,0.78462
1.165,0.810827,0.813411,0.811261
1.185,0.835448,0.837749,0.835814
1.205,0.857929,0.859916,0.858244
1.225,0.878286,0.879925,0.878548
1.245,0.89657,0.897827,0.896761
1.265,0.912807,0.913701,0.91295
1.285,0.927098,0.927651,0.927206
1.305,0.939542,0.939802,0.939642
1.325,0.950295,0.950293,0.950387
1.345,0.959493,0.959269,0.959581
1.365,0.967278,0.966881,0.967372
1.385,0.973816,0.97328,0.973908
1.405,0.979274,0.978611,0.979335
1.425,0.983732,0.983013,0.983796
1.445,0.987368,0.986616,0.987422
1.465,0.990304,0.989538,0.99034
1.485,0.992636,0.991888,0.992661
1.505,0.994485,0.99376,0.994487
1.525,0.995915,0.995239,0.995906
1.545,0.997001,0.996397,0.996996
1.565,0.997832,0.997295,0.997823
1.585,0.998453,0.997986,0.998443
1.605,0.99891,0.998513,0.998901
1.625,0.999242,0.998911,0.999236
1.645,0.999483,0.999209,0.999476
1.665,0.999656,0.99943,0.999646
1.685,0.999775,0.999593,0.999765
1.705,0.999857,0.999712,0.999847
1.725,0.999911,0.999797,0.999902
1.745,0.999944,0.999859,0.999938
1.765,0.999966,0.999902,0.999962
1.785,0.99998,0.999933,0.999977
1.805,0.999989,0.999955,0.999987
1.825,0.999994,0.999969,0.999992
1.845,0.999997,0.99998,0.999996
1.865,0.999998,0.999986,0.999998
1.885,0.999999,0.999991,0.999999
1.905,1,0.999994,0.999999
1.925,1,0.999996,1
1.945,1,0.999998,1
1.965,1,0.999998,1
1.985,1,0.999999,1
2.005,1,0.999999,1
2.025,1,1,1
2.045,1,1,1
2.065,1,1,1
2.085,1,1,1
2.105,1,1,1
2.125,1,1,1
2.145,1,1,1
2.165,1,1,1
2.185,1,1,1
2.205,1,1,1
2.225,1,1,1
2.245,1,1,1
2.265,1,1,1
2.285,1,1,1
2.305,1,1,1
2.325,1,1,1
2.345,1,1,1
2.365,1,1,1
2.385,1,1,1
2.405,1,1,1
2.425,1,1,1
2.445,1,1,1
2.465,1,1,1
2.485,1,1,1
2.505,1,1,1
2.525,1,1,1
2.545,1,1,1
2.565,1,1,1
2.585,1,1,1
2.605,1,1,1
2.625,1,1,1
2.645,1,1,1
2.665,1,1,1
2.685,1,1,1
2.705,1,1,1
2.725,1,1,1
2.745,1,1,1
2.765,1,1,1
2.785,1,1,1
2.805,1,1,1
2.825,1,1,1
2.845,1,1,1
2.865,1,1,1
2.885,1,1,1
2.905,1,1,1
2.925,1,1,1
2.945,1,1,1
2.965,1,1,1
2.985,1,1,1
3.005,1,1,1
3.025,1,1,1
3.045,1,1,1
3.065,1,1,1
3.085,1,1,1
3.105,1,1,1
3.125,1,1,1
3.145,1,1,1
3.165,1,1,1
3.185,1,1,1
3.205,1,1,1
3.225,1,1,1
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
