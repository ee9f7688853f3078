# Written by flow/enargite_switch/pdn.tcl: the points where each bump pad
# meets the M9 straps of its net, 64 bumps at a 50.0 um pitch.
[power]
sources.VDD = [
  ["M9", 31.760, 20.980],
  ["M9", 31.760, 25.980],
  ["M9", 31.760, 30.980],
  ["M9", 26.560, 20.980],
  ["M9", 26.560, 25.980],
  ["M9", 26.560, 30.980],
  ["M9", 21.360, 20.980],
  ["M9", 21.360, 25.980],
  ["M9", 21.360, 30.980],
  ["M9", 31.760, 120.980],
  ["M9", 31.760, 125.980],
  ["M9", 31.760, 130.980],
  ["M9", 26.560, 120.980],
  ["M9", 26.560, 125.980],
  ["M9", 26.560, 130.980],
  ["M9", 21.360, 120.980],
  ["M9", 21.360, 125.980],
  ["M9", 21.360, 130.980],
  ["M9", 83.760, 70.980],
  ["M9", 83.760, 75.980],
  ["M9", 83.760, 80.980],
  ["M9", 78.560, 70.980],
  ["M9", 78.560, 75.980],
  ["M9", 78.560, 80.980],
  ["M9", 73.360, 70.980],
  ["M9", 73.360, 75.980],
  ["M9", 73.360, 80.980],
  ["M9", 83.760, 170.980],
  ["M9", 83.760, 175.980],
  ["M9", 83.760, 180.980],
  ["M9", 78.560, 170.980],
  ["M9", 78.560, 175.980],
  ["M9", 78.560, 180.980],
  ["M9", 73.360, 170.980],
  ["M9", 73.360, 175.980],
  ["M9", 73.360, 180.980],
  ["M9", 130.560, 20.980],
  ["M9", 130.560, 25.980],
  ["M9", 130.560, 30.980],
  ["M9", 125.360, 20.980],
  ["M9", 125.360, 25.980],
  ["M9", 125.360, 30.980],
  ["M9", 120.160, 20.980],
  ["M9", 120.160, 25.980],
  ["M9", 120.160, 30.980],
  ["M9", 130.560, 120.980],
  ["M9", 130.560, 125.980],
  ["M9", 130.560, 130.980],
  ["M9", 125.360, 120.980],
  ["M9", 125.360, 125.980],
  ["M9", 125.360, 130.980],
  ["M9", 120.160, 120.980],
  ["M9", 120.160, 125.980],
  ["M9", 120.160, 130.980],
  ["M9", 182.560, 70.980],
  ["M9", 182.560, 75.980],
  ["M9", 182.560, 80.980],
  ["M9", 177.360, 70.980],
  ["M9", 177.360, 75.980],
  ["M9", 177.360, 80.980],
  ["M9", 172.160, 70.980],
  ["M9", 172.160, 75.980],
  ["M9", 172.160, 80.980],
  ["M9", 182.560, 170.980],
  ["M9", 182.560, 175.980],
  ["M9", 182.560, 180.980],
  ["M9", 177.360, 170.980],
  ["M9", 177.360, 175.980],
  ["M9", 177.360, 180.980],
  ["M9", 172.160, 170.980],
  ["M9", 172.160, 175.980],
  ["M9", 172.160, 180.980],
  ["M9", 234.560, 20.980],
  ["M9", 234.560, 25.980],
  ["M9", 234.560, 30.980],
  ["M9", 229.360, 20.980],
  ["M9", 229.360, 25.980],
  ["M9", 229.360, 30.980],
  ["M9", 224.160, 20.980],
  ["M9", 224.160, 25.980],
  ["M9", 224.160, 30.980],
  ["M9", 234.560, 120.980],
  ["M9", 234.560, 125.980],
  ["M9", 234.560, 130.980],
  ["M9", 229.360, 120.980],
  ["M9", 229.360, 125.980],
  ["M9", 229.360, 130.980],
  ["M9", 224.160, 120.980],
  ["M9", 224.160, 125.980],
  ["M9", 224.160, 130.980],
  ["M9", 281.360, 70.980],
  ["M9", 281.360, 75.980],
  ["M9", 281.360, 80.980],
  ["M9", 276.160, 70.980],
  ["M9", 276.160, 75.980],
  ["M9", 276.160, 80.980],
  ["M9", 270.960, 70.980],
  ["M9", 270.960, 75.980],
  ["M9", 270.960, 80.980],
  ["M9", 281.360, 170.980],
  ["M9", 281.360, 175.980],
  ["M9", 281.360, 180.980],
  ["M9", 276.160, 170.980],
  ["M9", 276.160, 175.980],
  ["M9", 276.160, 180.980],
  ["M9", 270.960, 170.980],
  ["M9", 270.960, 175.980],
  ["M9", 270.960, 180.980],
  ["M9", 333.360, 20.980],
  ["M9", 333.360, 25.980],
  ["M9", 333.360, 30.980],
  ["M9", 328.160, 20.980],
  ["M9", 328.160, 25.980],
  ["M9", 328.160, 30.980],
  ["M9", 322.960, 20.980],
  ["M9", 322.960, 25.980],
  ["M9", 322.960, 30.980],
  ["M9", 333.360, 120.980],
  ["M9", 333.360, 125.980],
  ["M9", 333.360, 130.980],
  ["M9", 328.160, 120.980],
  ["M9", 328.160, 125.980],
  ["M9", 328.160, 130.980],
  ["M9", 322.960, 120.980],
  ["M9", 322.960, 125.980],
  ["M9", 322.960, 130.980],
  ["M9", 385.360, 70.980],
  ["M9", 385.360, 75.980],
  ["M9", 385.360, 80.980],
  ["M9", 380.160, 70.980],
  ["M9", 380.160, 75.980],
  ["M9", 380.160, 80.980],
  ["M9", 374.960, 70.980],
  ["M9", 374.960, 75.980],
  ["M9", 374.960, 80.980],
  ["M9", 369.760, 70.980],
  ["M9", 369.760, 75.980],
  ["M9", 369.760, 80.980],
  ["M9", 385.360, 170.980],
  ["M9", 385.360, 175.980],
  ["M9", 385.360, 180.980],
  ["M9", 380.160, 170.980],
  ["M9", 380.160, 175.980],
  ["M9", 380.160, 180.980],
  ["M9", 374.960, 170.980],
  ["M9", 374.960, 175.980],
  ["M9", 374.960, 180.980],
  ["M9", 369.760, 170.980],
  ["M9", 369.760, 175.980],
  ["M9", 369.760, 180.980],
  ["M9", 432.160, 20.980],
  ["M9", 432.160, 25.980],
  ["M9", 432.160, 30.980],
  ["M9", 426.960, 20.980],
  ["M9", 426.960, 25.980],
  ["M9", 426.960, 30.980],
  ["M9", 421.760, 20.980],
  ["M9", 421.760, 25.980],
  ["M9", 421.760, 30.980],
  ["M9", 432.160, 120.980],
  ["M9", 432.160, 125.980],
  ["M9", 432.160, 130.980],
  ["M9", 426.960, 120.980],
  ["M9", 426.960, 125.980],
  ["M9", 426.960, 130.980],
  ["M9", 421.760, 120.980],
  ["M9", 421.760, 125.980],
  ["M9", 421.760, 130.980],
  ["M9", 484.160, 70.980],
  ["M9", 484.160, 75.980],
  ["M9", 484.160, 80.980],
  ["M9", 478.960, 70.980],
  ["M9", 478.960, 75.980],
  ["M9", 478.960, 80.980],
  ["M9", 473.760, 70.980],
  ["M9", 473.760, 75.980],
  ["M9", 473.760, 80.980],
  ["M9", 484.160, 170.980],
  ["M9", 484.160, 175.980],
  ["M9", 484.160, 180.980],
  ["M9", 478.960, 170.980],
  ["M9", 478.960, 175.980],
  ["M9", 478.960, 180.980],
  ["M9", 473.760, 170.980],
  ["M9", 473.760, 175.980],
  ["M9", 473.760, 180.980],
  ["M9", 530.960, 20.980],
  ["M9", 530.960, 25.980],
  ["M9", 530.960, 30.980],
  ["M9", 525.760, 20.980],
  ["M9", 525.760, 25.980],
  ["M9", 525.760, 30.980],
  ["M9", 520.560, 20.980],
  ["M9", 520.560, 25.980],
  ["M9", 520.560, 30.980],
  ["M9", 530.960, 120.980],
  ["M9", 530.960, 125.980],
  ["M9", 530.960, 130.980],
  ["M9", 525.760, 120.980],
  ["M9", 525.760, 125.980],
  ["M9", 525.760, 130.980],
  ["M9", 520.560, 120.980],
  ["M9", 520.560, 125.980],
  ["M9", 520.560, 130.980],
  ["M9", 582.960, 70.980],
  ["M9", 582.960, 75.980],
  ["M9", 582.960, 80.980],
  ["M9", 577.760, 70.980],
  ["M9", 577.760, 75.980],
  ["M9", 577.760, 80.980],
  ["M9", 572.560, 70.980],
  ["M9", 572.560, 75.980],
  ["M9", 572.560, 80.980],
  ["M9", 582.960, 170.980],
  ["M9", 582.960, 175.980],
  ["M9", 582.960, 180.980],
  ["M9", 577.760, 170.980],
  ["M9", 577.760, 175.980],
  ["M9", 577.760, 180.980],
  ["M9", 572.560, 170.980],
  ["M9", 572.560, 175.980],
  ["M9", 572.560, 180.980],
  ["M9", 634.960, 20.980],
  ["M9", 634.960, 25.980],
  ["M9", 634.960, 30.980],
  ["M9", 629.760, 20.980],
  ["M9", 629.760, 25.980],
  ["M9", 629.760, 30.980],
  ["M9", 624.560, 20.980],
  ["M9", 624.560, 25.980],
  ["M9", 624.560, 30.980],
  ["M9", 634.960, 120.980],
  ["M9", 634.960, 125.980],
  ["M9", 634.960, 130.980],
  ["M9", 629.760, 120.980],
  ["M9", 629.760, 125.980],
  ["M9", 629.760, 130.980],
  ["M9", 624.560, 120.980],
  ["M9", 624.560, 125.980],
  ["M9", 624.560, 130.980],
  ["M9", 681.760, 70.980],
  ["M9", 681.760, 75.980],
  ["M9", 681.760, 80.980],
  ["M9", 676.560, 70.980],
  ["M9", 676.560, 75.980],
  ["M9", 676.560, 80.980],
  ["M9", 671.360, 70.980],
  ["M9", 671.360, 75.980],
  ["M9", 671.360, 80.980],
  ["M9", 681.760, 170.980],
  ["M9", 681.760, 175.980],
  ["M9", 681.760, 180.980],
  ["M9", 676.560, 170.980],
  ["M9", 676.560, 175.980],
  ["M9", 676.560, 180.980],
  ["M9", 671.360, 170.980],
  ["M9", 671.360, 175.980],
  ["M9", 671.360, 180.980],
  ["M9", 733.760, 20.980],
  ["M9", 733.760, 25.980],
  ["M9", 733.760, 30.980],
  ["M9", 728.560, 20.980],
  ["M9", 728.560, 25.980],
  ["M9", 728.560, 30.980],
  ["M9", 723.360, 20.980],
  ["M9", 723.360, 25.980],
  ["M9", 723.360, 30.980],
  ["M9", 733.760, 120.980],
  ["M9", 733.760, 125.980],
  ["M9", 733.760, 130.980],
  ["M9", 728.560, 120.980],
  ["M9", 728.560, 125.980],
  ["M9", 728.560, 130.980],
  ["M9", 723.360, 120.980],
  ["M9", 723.360, 125.980],
  ["M9", 723.360, 130.980],
  ["M9", 780.560, 70.980],
  ["M9", 780.560, 75.980],
  ["M9", 780.560, 80.980],
  ["M9", 775.360, 70.980],
  ["M9", 775.360, 75.980],
  ["M9", 775.360, 80.980],
  ["M9", 770.160, 70.980],
  ["M9", 770.160, 75.980],
  ["M9", 770.160, 80.980],
  ["M9", 780.560, 170.980],
  ["M9", 780.560, 175.980],
  ["M9", 780.560, 180.980],
  ["M9", 775.360, 170.980],
  ["M9", 775.360, 175.980],
  ["M9", 775.360, 180.980],
  ["M9", 770.160, 170.980],
  ["M9", 770.160, 175.980],
  ["M9", 770.160, 180.980],
]
sources.VSS = [
  ["M9", 34.360, 70.980],
  ["M9", 34.360, 75.980],
  ["M9", 34.360, 80.980],
  ["M9", 29.160, 70.980],
  ["M9", 29.160, 75.980],
  ["M9", 29.160, 80.980],
  ["M9", 23.960, 70.980],
  ["M9", 23.960, 75.980],
  ["M9", 23.960, 80.980],
  ["M9", 34.360, 170.980],
  ["M9", 34.360, 175.980],
  ["M9", 34.360, 180.980],
  ["M9", 29.160, 170.980],
  ["M9", 29.160, 175.980],
  ["M9", 29.160, 180.980],
  ["M9", 23.960, 170.980],
  ["M9", 23.960, 175.980],
  ["M9", 23.960, 180.980],
  ["M9", 81.160, 20.980],
  ["M9", 81.160, 25.980],
  ["M9", 81.160, 30.980],
  ["M9", 75.960, 20.980],
  ["M9", 75.960, 25.980],
  ["M9", 75.960, 30.980],
  ["M9", 70.760, 20.980],
  ["M9", 70.760, 25.980],
  ["M9", 70.760, 30.980],
  ["M9", 81.160, 120.980],
  ["M9", 81.160, 125.980],
  ["M9", 81.160, 130.980],
  ["M9", 75.960, 120.980],
  ["M9", 75.960, 125.980],
  ["M9", 75.960, 130.980],
  ["M9", 70.760, 120.980],
  ["M9", 70.760, 125.980],
  ["M9", 70.760, 130.980],
  ["M9", 133.160, 70.980],
  ["M9", 133.160, 75.980],
  ["M9", 133.160, 80.980],
  ["M9", 127.960, 70.980],
  ["M9", 127.960, 75.980],
  ["M9", 127.960, 80.980],
  ["M9", 122.760, 70.980],
  ["M9", 122.760, 75.980],
  ["M9", 122.760, 80.980],
  ["M9", 133.160, 170.980],
  ["M9", 133.160, 175.980],
  ["M9", 133.160, 180.980],
  ["M9", 127.960, 170.980],
  ["M9", 127.960, 175.980],
  ["M9", 127.960, 180.980],
  ["M9", 122.760, 170.980],
  ["M9", 122.760, 175.980],
  ["M9", 122.760, 180.980],
  ["M9", 185.160, 20.980],
  ["M9", 185.160, 25.980],
  ["M9", 185.160, 30.980],
  ["M9", 179.960, 20.980],
  ["M9", 179.960, 25.980],
  ["M9", 179.960, 30.980],
  ["M9", 174.760, 20.980],
  ["M9", 174.760, 25.980],
  ["M9", 174.760, 30.980],
  ["M9", 185.160, 120.980],
  ["M9", 185.160, 125.980],
  ["M9", 185.160, 130.980],
  ["M9", 179.960, 120.980],
  ["M9", 179.960, 125.980],
  ["M9", 179.960, 130.980],
  ["M9", 174.760, 120.980],
  ["M9", 174.760, 125.980],
  ["M9", 174.760, 130.980],
  ["M9", 231.960, 70.980],
  ["M9", 231.960, 75.980],
  ["M9", 231.960, 80.980],
  ["M9", 226.760, 70.980],
  ["M9", 226.760, 75.980],
  ["M9", 226.760, 80.980],
  ["M9", 221.560, 70.980],
  ["M9", 221.560, 75.980],
  ["M9", 221.560, 80.980],
  ["M9", 231.960, 170.980],
  ["M9", 231.960, 175.980],
  ["M9", 231.960, 180.980],
  ["M9", 226.760, 170.980],
  ["M9", 226.760, 175.980],
  ["M9", 226.760, 180.980],
  ["M9", 221.560, 170.980],
  ["M9", 221.560, 175.980],
  ["M9", 221.560, 180.980],
  ["M9", 283.960, 20.980],
  ["M9", 283.960, 25.980],
  ["M9", 283.960, 30.980],
  ["M9", 278.760, 20.980],
  ["M9", 278.760, 25.980],
  ["M9", 278.760, 30.980],
  ["M9", 273.560, 20.980],
  ["M9", 273.560, 25.980],
  ["M9", 273.560, 30.980],
  ["M9", 283.960, 120.980],
  ["M9", 283.960, 125.980],
  ["M9", 283.960, 130.980],
  ["M9", 278.760, 120.980],
  ["M9", 278.760, 125.980],
  ["M9", 278.760, 130.980],
  ["M9", 273.560, 120.980],
  ["M9", 273.560, 125.980],
  ["M9", 273.560, 130.980],
  ["M9", 330.760, 70.980],
  ["M9", 330.760, 75.980],
  ["M9", 330.760, 80.980],
  ["M9", 325.560, 70.980],
  ["M9", 325.560, 75.980],
  ["M9", 325.560, 80.980],
  ["M9", 320.360, 70.980],
  ["M9", 320.360, 75.980],
  ["M9", 320.360, 80.980],
  ["M9", 330.760, 170.980],
  ["M9", 330.760, 175.980],
  ["M9", 330.760, 180.980],
  ["M9", 325.560, 170.980],
  ["M9", 325.560, 175.980],
  ["M9", 325.560, 180.980],
  ["M9", 320.360, 170.980],
  ["M9", 320.360, 175.980],
  ["M9", 320.360, 180.980],
  ["M9", 382.760, 20.980],
  ["M9", 382.760, 25.980],
  ["M9", 382.760, 30.980],
  ["M9", 377.560, 20.980],
  ["M9", 377.560, 25.980],
  ["M9", 377.560, 30.980],
  ["M9", 372.360, 20.980],
  ["M9", 372.360, 25.980],
  ["M9", 372.360, 30.980],
  ["M9", 382.760, 120.980],
  ["M9", 382.760, 125.980],
  ["M9", 382.760, 130.980],
  ["M9", 377.560, 120.980],
  ["M9", 377.560, 125.980],
  ["M9", 377.560, 130.980],
  ["M9", 372.360, 120.980],
  ["M9", 372.360, 125.980],
  ["M9", 372.360, 130.980],
  ["M9", 434.760, 70.980],
  ["M9", 434.760, 75.980],
  ["M9", 434.760, 80.980],
  ["M9", 429.560, 70.980],
  ["M9", 429.560, 75.980],
  ["M9", 429.560, 80.980],
  ["M9", 424.360, 70.980],
  ["M9", 424.360, 75.980],
  ["M9", 424.360, 80.980],
  ["M9", 434.760, 170.980],
  ["M9", 434.760, 175.980],
  ["M9", 434.760, 180.980],
  ["M9", 429.560, 170.980],
  ["M9", 429.560, 175.980],
  ["M9", 429.560, 180.980],
  ["M9", 424.360, 170.980],
  ["M9", 424.360, 175.980],
  ["M9", 424.360, 180.980],
  ["M9", 481.560, 20.980],
  ["M9", 481.560, 25.980],
  ["M9", 481.560, 30.980],
  ["M9", 476.360, 20.980],
  ["M9", 476.360, 25.980],
  ["M9", 476.360, 30.980],
  ["M9", 471.160, 20.980],
  ["M9", 471.160, 25.980],
  ["M9", 471.160, 30.980],
  ["M9", 481.560, 120.980],
  ["M9", 481.560, 125.980],
  ["M9", 481.560, 130.980],
  ["M9", 476.360, 120.980],
  ["M9", 476.360, 125.980],
  ["M9", 476.360, 130.980],
  ["M9", 471.160, 120.980],
  ["M9", 471.160, 125.980],
  ["M9", 471.160, 130.980],
  ["M9", 533.560, 70.980],
  ["M9", 533.560, 75.980],
  ["M9", 533.560, 80.980],
  ["M9", 528.360, 70.980],
  ["M9", 528.360, 75.980],
  ["M9", 528.360, 80.980],
  ["M9", 523.160, 70.980],
  ["M9", 523.160, 75.980],
  ["M9", 523.160, 80.980],
  ["M9", 533.560, 170.980],
  ["M9", 533.560, 175.980],
  ["M9", 533.560, 180.980],
  ["M9", 528.360, 170.980],
  ["M9", 528.360, 175.980],
  ["M9", 528.360, 180.980],
  ["M9", 523.160, 170.980],
  ["M9", 523.160, 175.980],
  ["M9", 523.160, 180.980],
  ["M9", 585.560, 20.980],
  ["M9", 585.560, 25.980],
  ["M9", 585.560, 30.980],
  ["M9", 580.360, 20.980],
  ["M9", 580.360, 25.980],
  ["M9", 580.360, 30.980],
  ["M9", 575.160, 20.980],
  ["M9", 575.160, 25.980],
  ["M9", 575.160, 30.980],
  ["M9", 569.960, 20.980],
  ["M9", 569.960, 25.980],
  ["M9", 569.960, 30.980],
  ["M9", 585.560, 120.980],
  ["M9", 585.560, 125.980],
  ["M9", 585.560, 130.980],
  ["M9", 580.360, 120.980],
  ["M9", 580.360, 125.980],
  ["M9", 580.360, 130.980],
  ["M9", 575.160, 120.980],
  ["M9", 575.160, 125.980],
  ["M9", 575.160, 130.980],
  ["M9", 569.960, 120.980],
  ["M9", 569.960, 125.980],
  ["M9", 569.960, 130.980],
  ["M9", 632.360, 70.980],
  ["M9", 632.360, 75.980],
  ["M9", 632.360, 80.980],
  ["M9", 627.160, 70.980],
  ["M9", 627.160, 75.980],
  ["M9", 627.160, 80.980],
  ["M9", 621.960, 70.980],
  ["M9", 621.960, 75.980],
  ["M9", 621.960, 80.980],
  ["M9", 632.360, 170.980],
  ["M9", 632.360, 175.980],
  ["M9", 632.360, 180.980],
  ["M9", 627.160, 170.980],
  ["M9", 627.160, 175.980],
  ["M9", 627.160, 180.980],
  ["M9", 621.960, 170.980],
  ["M9", 621.960, 175.980],
  ["M9", 621.960, 180.980],
  ["M9", 684.360, 20.980],
  ["M9", 684.360, 25.980],
  ["M9", 684.360, 30.980],
  ["M9", 679.160, 20.980],
  ["M9", 679.160, 25.980],
  ["M9", 679.160, 30.980],
  ["M9", 673.960, 20.980],
  ["M9", 673.960, 25.980],
  ["M9", 673.960, 30.980],
  ["M9", 684.360, 120.980],
  ["M9", 684.360, 125.980],
  ["M9", 684.360, 130.980],
  ["M9", 679.160, 120.980],
  ["M9", 679.160, 125.980],
  ["M9", 679.160, 130.980],
  ["M9", 673.960, 120.980],
  ["M9", 673.960, 125.980],
  ["M9", 673.960, 130.980],
  ["M9", 731.160, 70.980],
  ["M9", 731.160, 75.980],
  ["M9", 731.160, 80.980],
  ["M9", 725.960, 70.980],
  ["M9", 725.960, 75.980],
  ["M9", 725.960, 80.980],
  ["M9", 720.760, 70.980],
  ["M9", 720.760, 75.980],
  ["M9", 720.760, 80.980],
  ["M9", 731.160, 170.980],
  ["M9", 731.160, 175.980],
  ["M9", 731.160, 180.980],
  ["M9", 725.960, 170.980],
  ["M9", 725.960, 175.980],
  ["M9", 725.960, 180.980],
  ["M9", 720.760, 170.980],
  ["M9", 720.760, 175.980],
  ["M9", 720.760, 180.980],
  ["M9", 783.160, 20.980],
  ["M9", 783.160, 25.980],
  ["M9", 783.160, 30.980],
  ["M9", 777.960, 20.980],
  ["M9", 777.960, 25.980],
  ["M9", 777.960, 30.980],
  ["M9", 772.760, 20.980],
  ["M9", 772.760, 25.980],
  ["M9", 772.760, 30.980],
  ["M9", 783.160, 120.980],
  ["M9", 783.160, 125.980],
  ["M9", 783.160, 130.980],
  ["M9", 777.960, 120.980],
  ["M9", 777.960, 125.980],
  ["M9", 777.960, 130.980],
  ["M9", 772.760, 120.980],
  ["M9", 772.760, 125.980],
  ["M9", 772.760, 130.980],
]
