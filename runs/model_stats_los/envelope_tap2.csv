r,model_cdf,rice_cdf,phasor_los_cdf
0.005,0,1.25004e-08,2.66596e-09
0.025,4.76837e-08,3.21857e-07,7.11585e-08
0.045,3.09944e-07,1.11527e-06,2.66232e-07
0.065,5.72205e-07,2.57518e-06,6.82055e-07
0.085,1.70469e-06,5.01978e-06,1.49518e-06
0.105,3.6478e-06,8.94782e-06,3.00666e-06
0.125,6.47306e-06,1.51053e-05,5.7067e-06
0.145,1.12653e-05,2.45787e-05,1.03685e-05
0.165,1.88708e-05,3.89222e-05,1.81795e-05
0.185,3.18885e-05,6.03249e-05,3.092e-05
0.205,5.22733e-05,9.18295e-05,5.12003e-05
0.225,8.69274e-05,0.000137611,8.27683e-05
0.245,0.000136936,0.000203326,0.000130901
0.265,0.000212157,0.000296546,0.000202891
0.285,0.000318301,0.000427282,0.000308637
0.305,0.000470674,0.000608606,0.000461343
0.325,0.000682545,0.000857388,0.00067833
0.345,0.000982463,0.00119512,0.00098195
0.365,0.00139955,0.00164887,0.00140059
0.385,0.00197179,0.00225228,0.00196975
0.405,0.0027308,0.00304665,0.00273314
0.425,0.00373448,0.00408201,0.00374376
0.445,0.00504534,0.00541825,0.0050649
0.465,0.00674731,0.00712601,0.00677096
0.485,0.00892504,0.00928751,0.00894812
0.505,0.0116784,0.0119971,0.0116946
0.525,0.0151133,0.0153615,0.0151204
0.545,0.0193374,0.0194994,0.0193471
0.565,0.0245136,0.0245406,0.0245062
0.585,0.0307241,0.030625,0.0307376
0.605,0.0381406,0.0378999,0.0381872
0.625,0.0469172,0.0465174,0.0470037
0.645,0.0572473,0.0566308,0.0573348
0.665,0.0692428,0.0683904,0.069323
0.685,0.0830443,0.0819382,0.083101
0.705,0.0988155,0.0974032,0.0987866
0.725,0.116559,0.114895,0.116477
0.745,0.136382,0.134499,0.136246
0.765,0.158295,0.156269,0.158136
0.785,0.182334,0.180227,0.182155
0.805,0.208446,0.206351,0.208275
0.825,0.236609,0.23458,0.236428
0.845,0.266679,0.264808,0.266506
0.865,0.298469,0.296883,0.298359
0.885,0.331824,0.330613,0.331798
0.905,0.366596,0.365762,0.366598
0.925,0.402506,0.402061,0.402502
0.945,0.43924,0.439212,0.439227
0.965,0.4765,0.476892,0.476469
0.985,0.514004,0.514766,0.513912
1.005,0.551424,0.552495,0.551235
1.025,0.588354,0.589743,0.588118
1.045,0.624421,0.626186,0.624255
1.065,0.659519,0.661524,0.659358
1.085,0.693279,0.695485,0.69316
1.105,0.725504,0.72783,0.72543
1.125,0.755989,0.758362,0.75597
1.145,0.784669,0.786926,0.78462
1.165,0.81133,0.813411,0.811261
1.185,0.835904,0.837749,0.835814
1.205,0.858341,0.859916,0.858244
1.225,0.878662,0.879925,0.878548
1.245,0.896831,0.897827,0.896761
1.265,0.913004,0.913701,0.91295
1.285,0.92721,0.927651,0.927206
1.305,0.939625,0.939802,0.939642
1.325,0.950367,0.950293,0.950387
1.345,0.95959,0.959269,0.959581
1.365,0.967357,0.966881,0.967372
1.385,0.973898,0.97328,0.973908
1.405,0.979323,0.978611,0.979335
1.425,0.983787,0.983013,0.983796
1.445,0.987395,0.986616,0.987422
1.465,0.990318,0.989538,0.99034
1.485,0.992658,0.991888,0.992661
1.505,0.994476,0.99376,0.994487
1.525,0.9959,0.995239,0.995906
1.545,0.996998,0.996397,0.996996
1.565,0.997828,0.997295,0.997823
1.585,0.99845,0.997986,0.998443
1.605,0.998914,0.998513,0.998901
1.625,0.999245,0.998911,0.999236
1.645,0.999481,0.999209,0.999476
1.665,0.99965,0.99943,0.999646
1.685,0.999766,0.999593,0.999765
1.705,0.999846,0.999712,0.999847
1.725,0.999901,0.999797,0.999902
1.745,0.999938,0.999859,0.999938
1.765,0.999961,0.999902,0.999962
1.785,0.999976,0.999933,0.999977
1.805,0.999986,0.999955,0.999987
1.825,0.999993,0.999969,0.999992
1.845,0.999996,0.99998,0.999996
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
