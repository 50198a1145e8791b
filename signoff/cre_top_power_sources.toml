# Written by make bumps from 3_place.odb of a die of 596.538 x 193.860 um
[power]
# VDD: 48 bumps, 288 points
sources.VDD = [["M9", 28.080, 19.000], ["M9", 28.080, 25.000], ["M9", 28.080, 31.000], ["M9", 18.080, 19.000], ["M9", 18.080, 25.000], ["M9", 18.080, 31.000], ["M9", 78.080, 19.000], ["M9", 78.080, 25.000], ["M9", 78.080, 31.000], ["M9", 68.080, 19.000], ["M9", 68.080, 25.000], ["M9", 68.080, 31.000], ["M9", 128.080, 19.000], ["M9", 128.080, 25.000], ["M9", 128.080, 31.000], ["M9", 118.080, 19.000], ["M9", 118.080, 25.000], ["M9", 118.080, 31.000], ["M9", 178.080, 19.000], ["M9", 178.080, 25.000], ["M9", 178.080, 31.000], ["M9", 168.080, 19.000], ["M9", 168.080, 25.000], ["M9", 168.080, 31.000], ["M9", 228.080, 19.000], ["M9", 228.080, 25.000], ["M9", 228.080, 31.000], ["M9", 218.080, 19.000], ["M9", 218.080, 25.000], ["M9", 218.080, 31.000], ["M9", 278.080, 19.000], ["M9", 278.080, 25.000], ["M9", 278.080, 31.000], ["M9", 268.080, 19.000], ["M9", 268.080, 25.000], ["M9", 268.080, 31.000], ["M9", 328.080, 19.000], ["M9", 328.080, 25.000], ["M9", 328.080, 31.000], ["M9", 318.080, 19.000], ["M9", 318.080, 25.000], ["M9", 318.080, 31.000], ["M9", 378.080, 19.000], ["M9", 378.080, 25.000], ["M9", 378.080, 31.000], ["M9", 368.080, 19.000], ["M9", 368.080, 25.000], ["M9", 368.080, 31.000], ["M9", 428.080, 19.000], ["M9", 428.080, 25.000], ["M9", 428.080, 31.000], ["M9", 418.080, 19.000], ["M9", 418.080, 25.000], ["M9", 418.080, 31.000], ["M9", 478.080, 19.000], ["M9", 478.080, 25.000], ["M9", 478.080, 31.000], ["M9", 468.080, 19.000], ["M9", 468.080, 25.000], ["M9", 468.080, 31.000], ["M9", 528.080, 19.000], ["M9", 528.080, 25.000], ["M9", 528.080, 31.000], ["M9", 518.080, 19.000], ["M9", 518.080, 25.000], ["M9", 518.080, 31.000], ["M9", 578.080, 19.000], ["M9", 578.080, 25.000], ["M9", 578.080, 31.000], ["M9", 568.080, 19.000], ["M9", 568.080, 25.000], ["M9", 568.080, 31.000], ["M9", 28.080, 69.000], ["M9", 28.080, 75.000], ["M9", 28.080, 81.000], ["M9", 18.080, 69.000], ["M9", 18.080, 75.000], ["M9", 18.080, 81.000], ["M9", 78.080, 69.000], ["M9", 78.080, 75.000], ["M9", 78.080, 81.000], ["M9", 68.080, 69.000], ["M9", 68.080, 75.000], ["M9", 68.080, 81.000], ["M9", 128.080, 69.000], ["M9", 128.080, 75.000], ["M9", 128.080, 81.000], ["M9", 118.080, 69.000], ["M9", 118.080, 75.000], ["M9", 118.080, 81.000], ["M9", 178.080, 69.000], ["M9", 178.080, 75.000], ["M9", 178.080, 81.000], ["M9", 168.080, 69.000], ["M9", 168.080, 75.000], ["M9", 168.080, 81.000], ["M9", 228.080, 69.000], ["M9", 228.080, 75.000], ["M9", 228.080, 81.000], ["M9", 218.080, 69.000], ["M9", 218.080, 75.000], ["M9", 218.080, 81.000], ["M9", 278.080, 69.000], ["M9", 278.080, 75.000], ["M9", 278.080, 81.000], ["M9", 268.080, 69.000], ["M9", 268.080, 75.000], ["M9", 268.080, 81.000], ["M9", 328.080, 69.000], ["M9", 328.080, 75.000], ["M9", 328.080, 81.000], ["M9", 318.080, 69.000], ["M9", 318.080, 75.000], ["M9", 318.080, 81.000], ["M9", 378.080, 69.000], ["M9", 378.080, 75.000], ["M9", 378.080, 81.000], ["M9", 368.080, 69.000], ["M9", 368.080, 75.000], ["M9", 368.080, 81.000], ["M9", 428.080, 69.000], ["M9", 428.080, 75.000], ["M9", 428.080, 81.000], ["M9", 418.080, 69.000], ["M9", 418.080, 75.000], ["M9", 418.080, 81.000], ["M9", 478.080, 69.000], ["M9", 478.080, 75.000], ["M9", 478.080, 81.000], ["M9", 468.080, 69.000], ["M9", 468.080, 75.000], ["M9", 468.080, 81.000], ["M9", 528.080, 69.000], ["M9", 528.080, 75.000], ["M9", 528.080, 81.000], ["M9", 518.080, 69.000], ["M9", 518.080, 75.000], ["M9", 518.080, 81.000], ["M9", 578.080, 69.000], ["M9", 578.080, 75.000], ["M9", 578.080, 81.000], ["M9", 568.080, 69.000], ["M9", 568.080, 75.000], ["M9", 568.080, 81.000], ["M9", 28.080, 119.000], ["M9", 28.080, 125.000], ["M9", 28.080, 131.000], ["M9", 18.080, 119.000], ["M9", 18.080, 125.000], ["M9", 18.080, 131.000], ["M9", 78.080, 119.000], ["M9", 78.080, 125.000], ["M9", 78.080, 131.000], ["M9", 68.080, 119.000], ["M9", 68.080, 125.000], ["M9", 68.080, 131.000], ["M9", 128.080, 119.000], ["M9", 128.080, 125.000], ["M9", 128.080, 131.000], ["M9", 118.080, 119.000], ["M9", 118.080, 125.000], ["M9", 118.080, 131.000], ["M9", 178.080, 119.000], ["M9", 178.080, 125.000], ["M9", 178.080, 131.000], ["M9", 168.080, 119.000], ["M9", 168.080, 125.000], ["M9", 168.080, 131.000], ["M9", 228.080, 119.000], ["M9", 228.080, 125.000], ["M9", 228.080, 131.000], ["M9", 218.080, 119.000], ["M9", 218.080, 125.000], ["M9", 218.080, 131.000], ["M9", 278.080, 119.000], ["M9", 278.080, 125.000], ["M9", 278.080, 131.000], ["M9", 268.080, 119.000], ["M9", 268.080, 125.000], ["M9", 268.080, 131.000], ["M9", 328.080, 119.000], ["M9", 328.080, 125.000], ["M9", 328.080, 131.000], ["M9", 318.080, 119.000], ["M9", 318.080, 125.000], ["M9", 318.080, 131.000], ["M9", 378.080, 119.000], ["M9", 378.080, 125.000], ["M9", 378.080, 131.000], ["M9", 368.080, 119.000], ["M9", 368.080, 125.000], ["M9", 368.080, 131.000], ["M9", 428.080, 119.000], ["M9", 428.080, 125.000], ["M9", 428.080, 131.000], ["M9", 418.080, 119.000], ["M9", 418.080, 125.000], ["M9", 418.080, 131.000], ["M9", 478.080, 119.000], ["M9", 478.080, 125.000], ["M9", 478.080, 131.000], ["M9", 468.080, 119.000], ["M9", 468.080, 125.000], ["M9", 468.080, 131.000], ["M9", 528.080, 119.000], ["M9", 528.080, 125.000], ["M9", 528.080, 131.000], ["M9", 518.080, 119.000], ["M9", 518.080, 125.000], ["M9", 518.080, 131.000], ["M9", 578.080, 119.000], ["M9", 578.080, 125.000], ["M9", 578.080, 131.000], ["M9", 568.080, 119.000], ["M9", 568.080, 125.000], ["M9", 568.080, 131.000], ["M9", 28.080, 169.000], ["M9", 28.080, 175.000], ["M9", 28.080, 181.000], ["M9", 18.080, 169.000], ["M9", 18.080, 175.000], ["M9", 18.080, 181.000], ["M9", 78.080, 169.000], ["M9", 78.080, 175.000], ["M9", 78.080, 181.000], ["M9", 68.080, 169.000], ["M9", 68.080, 175.000], ["M9", 68.080, 181.000], ["M9", 128.080, 169.000], ["M9", 128.080, 175.000], ["M9", 128.080, 181.000], ["M9", 118.080, 169.000], ["M9", 118.080, 175.000], ["M9", 118.080, 181.000], ["M9", 178.080, 169.000], ["M9", 178.080, 175.000], ["M9", 178.080, 181.000], ["M9", 168.080, 169.000], ["M9", 168.080, 175.000], ["M9", 168.080, 181.000], ["M9", 228.080, 169.000], ["M9", 228.080, 175.000], ["M9", 228.080, 181.000], ["M9", 218.080, 169.000], ["M9", 218.080, 175.000], ["M9", 218.080, 181.000], ["M9", 278.080, 169.000], ["M9", 278.080, 175.000], ["M9", 278.080, 181.000], ["M9", 268.080, 169.000], ["M9", 268.080, 175.000], ["M9", 268.080, 181.000], ["M9", 328.080, 169.000], ["M9", 328.080, 175.000], ["M9", 328.080, 181.000], ["M9", 318.080, 169.000], ["M9", 318.080, 175.000], ["M9", 318.080, 181.000], ["M9", 378.080, 169.000], ["M9", 378.080, 175.000], ["M9", 378.080, 181.000], ["M9", 368.080, 169.000], ["M9", 368.080, 175.000], ["M9", 368.080, 181.000], ["M9", 428.080, 169.000], ["M9", 428.080, 175.000], ["M9", 428.080, 181.000], ["M9", 418.080, 169.000], ["M9", 418.080, 175.000], ["M9", 418.080, 181.000], ["M9", 478.080, 169.000], ["M9", 478.080, 175.000], ["M9", 478.080, 181.000], ["M9", 468.080, 169.000], ["M9", 468.080, 175.000], ["M9", 468.080, 181.000], ["M9", 528.080, 169.000], ["M9", 528.080, 175.000], ["M9", 528.080, 181.000], ["M9", 518.080, 169.000], ["M9", 518.080, 175.000], ["M9", 518.080, 181.000], ["M9", 578.080, 169.000], ["M9", 578.080, 175.000], ["M9", 578.080, 181.000], ["M9", 568.080, 169.000], ["M9", 568.080, 175.000], ["M9", 568.080, 181.000]]
# VSS: 44 bumps, 264 points
sources.VSS = [["M9", 53.080, 19.000], ["M9", 53.080, 25.000], ["M9", 53.080, 31.000], ["M9", 43.080, 19.000], ["M9", 43.080, 25.000], ["M9", 43.080, 31.000], ["M9", 103.080, 19.000], ["M9", 103.080, 25.000], ["M9", 103.080, 31.000], ["M9", 93.080, 19.000], ["M9", 93.080, 25.000], ["M9", 93.080, 31.000], ["M9", 153.080, 19.000], ["M9", 153.080, 25.000], ["M9", 153.080, 31.000], ["M9", 143.080, 19.000], ["M9", 143.080, 25.000], ["M9", 143.080, 31.000], ["M9", 203.080, 19.000], ["M9", 203.080, 25.000], ["M9", 203.080, 31.000], ["M9", 193.080, 19.000], ["M9", 193.080, 25.000], ["M9", 193.080, 31.000], ["M9", 253.080, 19.000], ["M9", 253.080, 25.000], ["M9", 253.080, 31.000], ["M9", 243.080, 19.000], ["M9", 243.080, 25.000], ["M9", 243.080, 31.000], ["M9", 303.080, 19.000], ["M9", 303.080, 25.000], ["M9", 303.080, 31.000], ["M9", 293.080, 19.000], ["M9", 293.080, 25.000], ["M9", 293.080, 31.000], ["M9", 353.080, 19.000], ["M9", 353.080, 25.000], ["M9", 353.080, 31.000], ["M9", 343.080, 19.000], ["M9", 343.080, 25.000], ["M9", 343.080, 31.000], ["M9", 403.080, 19.000], ["M9", 403.080, 25.000], ["M9", 403.080, 31.000], ["M9", 393.080, 19.000], ["M9", 393.080, 25.000], ["M9", 393.080, 31.000], ["M9", 453.080, 19.000], ["M9", 453.080, 25.000], ["M9", 453.080, 31.000], ["M9", 443.080, 19.000], ["M9", 443.080, 25.000], ["M9", 443.080, 31.000], ["M9", 503.080, 19.000], ["M9", 503.080, 25.000], ["M9", 503.080, 31.000], ["M9", 493.080, 19.000], ["M9", 493.080, 25.000], ["M9", 493.080, 31.000], ["M9", 553.080, 19.000], ["M9", 553.080, 25.000], ["M9", 553.080, 31.000], ["M9", 543.080, 19.000], ["M9", 543.080, 25.000], ["M9", 543.080, 31.000], ["M9", 53.080, 69.000], ["M9", 53.080, 75.000], ["M9", 53.080, 81.000], ["M9", 43.080, 69.000], ["M9", 43.080, 75.000], ["M9", 43.080, 81.000], ["M9", 103.080, 69.000], ["M9", 103.080, 75.000], ["M9", 103.080, 81.000], ["M9", 93.080, 69.000], ["M9", 93.080, 75.000], ["M9", 93.080, 81.000], ["M9", 153.080, 69.000], ["M9", 153.080, 75.000], ["M9", 153.080, 81.000], ["M9", 143.080, 69.000], ["M9", 143.080, 75.000], ["M9", 143.080, 81.000], ["M9", 203.080, 69.000], ["M9", 203.080, 75.000], ["M9", 203.080, 81.000], ["M9", 193.080, 69.000], ["M9", 193.080, 75.000], ["M9", 193.080, 81.000], ["M9", 253.080, 69.000], ["M9", 253.080, 75.000], ["M9", 253.080, 81.000], ["M9", 243.080, 69.000], ["M9", 243.080, 75.000], ["M9", 243.080, 81.000], ["M9", 303.080, 69.000], ["M9", 303.080, 75.000], ["M9", 303.080, 81.000], ["M9", 293.080, 69.000], ["M9", 293.080, 75.000], ["M9", 293.080, 81.000], ["M9", 353.080, 69.000], ["M9", 353.080, 75.000], ["M9", 353.080, 81.000], ["M9", 343.080, 69.000], ["M9", 343.080, 75.000], ["M9", 343.080, 81.000], ["M9", 403.080, 69.000], ["M9", 403.080, 75.000], ["M9", 403.080, 81.000], ["M9", 393.080, 69.000], ["M9", 393.080, 75.000], ["M9", 393.080, 81.000], ["M9", 453.080, 69.000], ["M9", 453.080, 75.000], ["M9", 453.080, 81.000], ["M9", 443.080, 69.000], ["M9", 443.080, 75.000], ["M9", 443.080, 81.000], ["M9", 503.080, 69.000], ["M9", 503.080, 75.000], ["M9", 503.080, 81.000], ["M9", 493.080, 69.000], ["M9", 493.080, 75.000], ["M9", 493.080, 81.000], ["M9", 553.080, 69.000], ["M9", 553.080, 75.000], ["M9", 553.080, 81.000], ["M9", 543.080, 69.000], ["M9", 543.080, 75.000], ["M9", 543.080, 81.000], ["M9", 53.080, 119.000], ["M9", 53.080, 125.000], ["M9", 53.080, 131.000], ["M9", 43.080, 119.000], ["M9", 43.080, 125.000], ["M9", 43.080, 131.000], ["M9", 103.080, 119.000], ["M9", 103.080, 125.000], ["M9", 103.080, 131.000], ["M9", 93.080, 119.000], ["M9", 93.080, 125.000], ["M9", 93.080, 131.000], ["M9", 153.080, 119.000], ["M9", 153.080, 125.000], ["M9", 153.080, 131.000], ["M9", 143.080, 119.000], ["M9", 143.080, 125.000], ["M9", 143.080, 131.000], ["M9", 203.080, 119.000], ["M9", 203.080, 125.000], ["M9", 203.080, 131.000], ["M9", 193.080, 119.000], ["M9", 193.080, 125.000], ["M9", 193.080, 131.000], ["M9", 253.080, 119.000], ["M9", 253.080, 125.000], ["M9", 253.080, 131.000], ["M9", 243.080, 119.000], ["M9", 243.080, 125.000], ["M9", 243.080, 131.000], ["M9", 303.080, 119.000], ["M9", 303.080, 125.000], ["M9", 303.080, 131.000], ["M9", 293.080, 119.000], ["M9", 293.080, 125.000], ["M9", 293.080, 131.000], ["M9", 353.080, 119.000], ["M9", 353.080, 125.000], ["M9", 353.080, 131.000], ["M9", 343.080, 119.000], ["M9", 343.080, 125.000], ["M9", 343.080, 131.000], ["M9", 403.080, 119.000], ["M9", 403.080, 125.000], ["M9", 403.080, 131.000], ["M9", 393.080, 119.000], ["M9", 393.080, 125.000], ["M9", 393.080, 131.000], ["M9", 453.080, 119.000], ["M9", 453.080, 125.000], ["M9", 453.080, 131.000], ["M9", 443.080, 119.000], ["M9", 443.080, 125.000], ["M9", 443.080, 131.000], ["M9", 503.080, 119.000], ["M9", 503.080, 125.000], ["M9", 503.080, 131.000], ["M9", 493.080, 119.000], ["M9", 493.080, 125.000], ["M9", 493.080, 131.000], ["M9", 553.080, 119.000], ["M9", 553.080, 125.000], ["M9", 553.080, 131.000], ["M9", 543.080, 119.000], ["M9", 543.080, 125.000], ["M9", 543.080, 131.000], ["M9", 53.080, 169.000], ["M9", 53.080, 175.000], ["M9", 53.080, 181.000], ["M9", 43.080, 169.000], ["M9", 43.080, 175.000], ["M9", 43.080, 181.000], ["M9", 103.080, 169.000], ["M9", 103.080, 175.000], ["M9", 103.080, 181.000], ["M9", 93.080, 169.000], ["M9", 93.080, 175.000], ["M9", 93.080, 181.000], ["M9", 153.080, 169.000], ["M9", 153.080, 175.000], ["M9", 153.080, 181.000], ["M9", 143.080, 169.000], ["M9", 143.080, 175.000], ["M9", 143.080, 181.000], ["M9", 203.080, 169.000], ["M9", 203.080, 175.000], ["M9", 203.080, 181.000], ["M9", 193.080, 169.000], ["M9", 193.080, 175.000], ["M9", 193.080, 181.000], ["M9", 253.080, 169.000], ["M9", 253.080, 175.000], ["M9", 253.080, 181.000], ["M9", 243.080, 169.000], ["M9", 243.080, 175.000], ["M9", 243.080, 181.000], ["M9", 303.080, 169.000], ["M9", 303.080, 175.000], ["M9", 303.080, 181.000], ["M9", 293.080, 169.000], ["M9", 293.080, 175.000], ["M9", 293.080, 181.000], ["M9", 353.080, 169.000], ["M9", 353.080, 175.000], ["M9", 353.080, 181.000], ["M9", 343.080, 169.000], ["M9", 343.080, 175.000], ["M9", 343.080, 181.000], ["M9", 403.080, 169.000], ["M9", 403.080, 175.000], ["M9", 403.080, 181.000], ["M9", 393.080, 169.000], ["M9", 393.080, 175.000], ["M9", 393.080, 181.000], ["M9", 453.080, 169.000], ["M9", 453.080, 175.000], ["M9", 453.080, 181.000], ["M9", 443.080, 169.000], ["M9", 443.080, 175.000], ["M9", 443.080, 181.000], ["M9", 503.080, 169.000], ["M9", 503.080, 175.000], ["M9", 503.080, 181.000], ["M9", 493.080, 169.000], ["M9", 493.080, 175.000], ["M9", 493.080, 181.000], ["M9", 553.080, 169.000], ["M9", 553.080, 175.000], ["M9", 553.080, 181.000], ["M9", 543.080, 169.000], ["M9", 543.080, 175.000], ["M9", 543.080, 181.000]]
