# Written by flow/enargite_switch/pdn.tcl: the points where each bump pad
# meets the M9 straps of its net, 64 bumps at a 50.0 um pitch.
[power]
sources.VDD = [
  ["M9", 31.760, 14.230],
  ["M9", 31.760, 19.230],
  ["M9", 31.760, 24.230],
  ["M9", 26.560, 14.230],
  ["M9", 26.560, 19.230],
  ["M9", 26.560, 24.230],
  ["M9", 21.360, 14.230],
  ["M9", 21.360, 19.230],
  ["M9", 21.360, 24.230],
  ["M9", 31.760, 114.230],
  ["M9", 31.760, 119.230],
  ["M9", 31.760, 124.230],
  ["M9", 26.560, 114.230],
  ["M9", 26.560, 119.230],
  ["M9", 26.560, 124.230],
  ["M9", 21.360, 114.230],
  ["M9", 21.360, 119.230],
  ["M9", 21.360, 124.230],
  ["M9", 78.560, 64.230],
  ["M9", 78.560, 69.230],
  ["M9", 78.560, 74.230],
  ["M9", 73.360, 64.230],
  ["M9", 73.360, 69.230],
  ["M9", 73.360, 74.230],
  ["M9", 68.160, 64.230],
  ["M9", 68.160, 69.230],
  ["M9", 68.160, 74.230],
  ["M9", 78.560, 164.230],
  ["M9", 78.560, 169.230],
  ["M9", 78.560, 174.230],
  ["M9", 73.360, 164.230],
  ["M9", 73.360, 169.230],
  ["M9", 73.360, 174.230],
  ["M9", 68.160, 164.230],
  ["M9", 68.160, 169.230],
  ["M9", 68.160, 174.230],
  ["M9", 130.560, 14.230],
  ["M9", 130.560, 19.230],
  ["M9", 130.560, 24.230],
  ["M9", 125.360, 14.230],
  ["M9", 125.360, 19.230],
  ["M9", 125.360, 24.230],
  ["M9", 120.160, 14.230],
  ["M9", 120.160, 19.230],
  ["M9", 120.160, 24.230],
  ["M9", 130.560, 114.230],
  ["M9", 130.560, 119.230],
  ["M9", 130.560, 124.230],
  ["M9", 125.360, 114.230],
  ["M9", 125.360, 119.230],
  ["M9", 125.360, 124.230],
  ["M9", 120.160, 114.230],
  ["M9", 120.160, 119.230],
  ["M9", 120.160, 124.230],
  ["M9", 177.360, 64.230],
  ["M9", 177.360, 69.230],
  ["M9", 177.360, 74.230],
  ["M9", 172.160, 64.230],
  ["M9", 172.160, 69.230],
  ["M9", 172.160, 74.230],
  ["M9", 166.960, 64.230],
  ["M9", 166.960, 69.230],
  ["M9", 166.960, 74.230],
  ["M9", 177.360, 164.230],
  ["M9", 177.360, 169.230],
  ["M9", 177.360, 174.230],
  ["M9", 172.160, 164.230],
  ["M9", 172.160, 169.230],
  ["M9", 172.160, 174.230],
  ["M9", 166.960, 164.230],
  ["M9", 166.960, 169.230],
  ["M9", 166.960, 174.230],
  ["M9", 229.360, 14.230],
  ["M9", 229.360, 19.230],
  ["M9", 229.360, 24.230],
  ["M9", 224.160, 14.230],
  ["M9", 224.160, 19.230],
  ["M9", 224.160, 24.230],
  ["M9", 218.960, 14.230],
  ["M9", 218.960, 19.230],
  ["M9", 218.960, 24.230],
  ["M9", 229.360, 114.230],
  ["M9", 229.360, 119.230],
  ["M9", 229.360, 124.230],
  ["M9", 224.160, 114.230],
  ["M9", 224.160, 119.230],
  ["M9", 224.160, 124.230],
  ["M9", 218.960, 114.230],
  ["M9", 218.960, 119.230],
  ["M9", 218.960, 124.230],
  ["M9", 281.360, 64.230],
  ["M9", 281.360, 69.230],
  ["M9", 281.360, 74.230],
  ["M9", 276.160, 64.230],
  ["M9", 276.160, 69.230],
  ["M9", 276.160, 74.230],
  ["M9", 270.960, 64.230],
  ["M9", 270.960, 69.230],
  ["M9", 270.960, 74.230],
  ["M9", 281.360, 164.230],
  ["M9", 281.360, 169.230],
  ["M9", 281.360, 174.230],
  ["M9", 276.160, 164.230],
  ["M9", 276.160, 169.230],
  ["M9", 276.160, 174.230],
  ["M9", 270.960, 164.230],
  ["M9", 270.960, 169.230],
  ["M9", 270.960, 174.230],
  ["M9", 328.160, 14.230],
  ["M9", 328.160, 19.230],
  ["M9", 328.160, 24.230],
  ["M9", 322.960, 14.230],
  ["M9", 322.960, 19.230],
  ["M9", 322.960, 24.230],
  ["M9", 317.760, 14.230],
  ["M9", 317.760, 19.230],
  ["M9", 317.760, 24.230],
  ["M9", 328.160, 114.230],
  ["M9", 328.160, 119.230],
  ["M9", 328.160, 124.230],
  ["M9", 322.960, 114.230],
  ["M9", 322.960, 119.230],
  ["M9", 322.960, 124.230],
  ["M9", 317.760, 114.230],
  ["M9", 317.760, 119.230],
  ["M9", 317.760, 124.230],
  ["M9", 380.160, 64.230],
  ["M9", 380.160, 69.230],
  ["M9", 380.160, 74.230],
  ["M9", 374.960, 64.230],
  ["M9", 374.960, 69.230],
  ["M9", 374.960, 74.230],
  ["M9", 369.760, 64.230],
  ["M9", 369.760, 69.230],
  ["M9", 369.760, 74.230],
  ["M9", 380.160, 164.230],
  ["M9", 380.160, 169.230],
  ["M9", 380.160, 174.230],
  ["M9", 374.960, 164.230],
  ["M9", 374.960, 169.230],
  ["M9", 374.960, 174.230],
  ["M9", 369.760, 164.230],
  ["M9", 369.760, 169.230],
  ["M9", 369.760, 174.230],
  ["M9", 432.160, 14.230],
  ["M9", 432.160, 19.230],
  ["M9", 432.160, 24.230],
  ["M9", 426.960, 14.230],
  ["M9", 426.960, 19.230],
  ["M9", 426.960, 24.230],
  ["M9", 421.760, 14.230],
  ["M9", 421.760, 19.230],
  ["M9", 421.760, 24.230],
  ["M9", 416.560, 14.230],
  ["M9", 416.560, 19.230],
  ["M9", 416.560, 24.230],
  ["M9", 432.160, 114.230],
  ["M9", 432.160, 119.230],
  ["M9", 432.160, 124.230],
  ["M9", 426.960, 114.230],
  ["M9", 426.960, 119.230],
  ["M9", 426.960, 124.230],
  ["M9", 421.760, 114.230],
  ["M9", 421.760, 119.230],
  ["M9", 421.760, 124.230],
  ["M9", 416.560, 114.230],
  ["M9", 416.560, 119.230],
  ["M9", 416.560, 124.230],
  ["M9", 478.960, 64.230],
  ["M9", 478.960, 69.230],
  ["M9", 478.960, 74.230],
  ["M9", 473.760, 64.230],
  ["M9", 473.760, 69.230],
  ["M9", 473.760, 74.230],
  ["M9", 468.560, 64.230],
  ["M9", 468.560, 69.230],
  ["M9", 468.560, 74.230],
  ["M9", 478.960, 164.230],
  ["M9", 478.960, 169.230],
  ["M9", 478.960, 174.230],
  ["M9", 473.760, 164.230],
  ["M9", 473.760, 169.230],
  ["M9", 473.760, 174.230],
  ["M9", 468.560, 164.230],
  ["M9", 468.560, 169.230],
  ["M9", 468.560, 174.230],
  ["M9", 530.960, 14.230],
  ["M9", 530.960, 19.230],
  ["M9", 530.960, 24.230],
  ["M9", 525.760, 14.230],
  ["M9", 525.760, 19.230],
  ["M9", 525.760, 24.230],
  ["M9", 520.560, 14.230],
  ["M9", 520.560, 19.230],
  ["M9", 520.560, 24.230],
  ["M9", 530.960, 114.230],
  ["M9", 530.960, 119.230],
  ["M9", 530.960, 124.230],
  ["M9", 525.760, 114.230],
  ["M9", 525.760, 119.230],
  ["M9", 525.760, 124.230],
  ["M9", 520.560, 114.230],
  ["M9", 520.560, 119.230],
  ["M9", 520.560, 124.230],
  ["M9", 577.760, 64.230],
  ["M9", 577.760, 69.230],
  ["M9", 577.760, 74.230],
  ["M9", 572.560, 64.230],
  ["M9", 572.560, 69.230],
  ["M9", 572.560, 74.230],
  ["M9", 567.360, 64.230],
  ["M9", 567.360, 69.230],
  ["M9", 567.360, 74.230],
  ["M9", 577.760, 164.230],
  ["M9", 577.760, 169.230],
  ["M9", 577.760, 174.230],
  ["M9", 572.560, 164.230],
  ["M9", 572.560, 169.230],
  ["M9", 572.560, 174.230],
  ["M9", 567.360, 164.230],
  ["M9", 567.360, 169.230],
  ["M9", 567.360, 174.230],
  ["M9", 629.760, 14.230],
  ["M9", 629.760, 19.230],
  ["M9", 629.760, 24.230],
  ["M9", 624.560, 14.230],
  ["M9", 624.560, 19.230],
  ["M9", 624.560, 24.230],
  ["M9", 619.360, 14.230],
  ["M9", 619.360, 19.230],
  ["M9", 619.360, 24.230],
  ["M9", 629.760, 114.230],
  ["M9", 629.760, 119.230],
  ["M9", 629.760, 124.230],
  ["M9", 624.560, 114.230],
  ["M9", 624.560, 119.230],
  ["M9", 624.560, 124.230],
  ["M9", 619.360, 114.230],
  ["M9", 619.360, 119.230],
  ["M9", 619.360, 124.230],
  ["M9", 681.760, 64.230],
  ["M9", 681.760, 69.230],
  ["M9", 681.760, 74.230],
  ["M9", 676.560, 64.230],
  ["M9", 676.560, 69.230],
  ["M9", 676.560, 74.230],
  ["M9", 671.360, 64.230],
  ["M9", 671.360, 69.230],
  ["M9", 671.360, 74.230],
  ["M9", 681.760, 164.230],
  ["M9", 681.760, 169.230],
  ["M9", 681.760, 174.230],
  ["M9", 676.560, 164.230],
  ["M9", 676.560, 169.230],
  ["M9", 676.560, 174.230],
  ["M9", 671.360, 164.230],
  ["M9", 671.360, 169.230],
  ["M9", 671.360, 174.230],
  ["M9", 728.560, 14.230],
  ["M9", 728.560, 19.230],
  ["M9", 728.560, 24.230],
  ["M9", 723.360, 14.230],
  ["M9", 723.360, 19.230],
  ["M9", 723.360, 24.230],
  ["M9", 718.160, 14.230],
  ["M9", 718.160, 19.230],
  ["M9", 718.160, 24.230],
  ["M9", 728.560, 114.230],
  ["M9", 728.560, 119.230],
  ["M9", 728.560, 124.230],
  ["M9", 723.360, 114.230],
  ["M9", 723.360, 119.230],
  ["M9", 723.360, 124.230],
  ["M9", 718.160, 114.230],
  ["M9", 718.160, 119.230],
  ["M9", 718.160, 124.230],
  ["M9", 780.560, 64.230],
  ["M9", 780.560, 69.230],
  ["M9", 780.560, 74.230],
  ["M9", 775.360, 64.230],
  ["M9", 775.360, 69.230],
  ["M9", 775.360, 74.230],
  ["M9", 770.160, 64.230],
  ["M9", 770.160, 69.230],
  ["M9", 770.160, 74.230],
  ["M9", 780.560, 164.230],
  ["M9", 780.560, 169.230],
  ["M9", 780.560, 174.230],
  ["M9", 775.360, 164.230],
  ["M9", 775.360, 169.230],
  ["M9", 775.360, 174.230],
  ["M9", 770.160, 164.230],
  ["M9", 770.160, 169.230],
  ["M9", 770.160, 174.230],
]
sources.VSS = [
  ["M9", 29.160, 64.230],
  ["M9", 29.160, 69.230],
  ["M9", 29.160, 74.230],
  ["M9", 23.960, 64.230],
  ["M9", 23.960, 69.230],
  ["M9", 23.960, 74.230],
  ["M9", 18.760, 64.230],
  ["M9", 18.760, 69.230],
  ["M9", 18.760, 74.230],
  ["M9", 29.160, 164.230],
  ["M9", 29.160, 169.230],
  ["M9", 29.160, 174.230],
  ["M9", 23.960, 164.230],
  ["M9", 23.960, 169.230],
  ["M9", 23.960, 174.230],
  ["M9", 18.760, 164.230],
  ["M9", 18.760, 169.230],
  ["M9", 18.760, 174.230],
  ["M9", 81.160, 14.230],
  ["M9", 81.160, 19.230],
  ["M9", 81.160, 24.230],
  ["M9", 75.960, 14.230],
  ["M9", 75.960, 19.230],
  ["M9", 75.960, 24.230],
  ["M9", 70.760, 14.230],
  ["M9", 70.760, 19.230],
  ["M9", 70.760, 24.230],
  ["M9", 81.160, 114.230],
  ["M9", 81.160, 119.230],
  ["M9", 81.160, 124.230],
  ["M9", 75.960, 114.230],
  ["M9", 75.960, 119.230],
  ["M9", 75.960, 124.230],
  ["M9", 70.760, 114.230],
  ["M9", 70.760, 119.230],
  ["M9", 70.760, 124.230],
  ["M9", 127.960, 64.230],
  ["M9", 127.960, 69.230],
  ["M9", 127.960, 74.230],
  ["M9", 122.760, 64.230],
  ["M9", 122.760, 69.230],
  ["M9", 122.760, 74.230],
  ["M9", 117.560, 64.230],
  ["M9", 117.560, 69.230],
  ["M9", 117.560, 74.230],
  ["M9", 127.960, 164.230],
  ["M9", 127.960, 169.230],
  ["M9", 127.960, 174.230],
  ["M9", 122.760, 164.230],
  ["M9", 122.760, 169.230],
  ["M9", 122.760, 174.230],
  ["M9", 117.560, 164.230],
  ["M9", 117.560, 169.230],
  ["M9", 117.560, 174.230],
  ["M9", 179.960, 14.230],
  ["M9", 179.960, 19.230],
  ["M9", 179.960, 24.230],
  ["M9", 174.760, 14.230],
  ["M9", 174.760, 19.230],
  ["M9", 174.760, 24.230],
  ["M9", 169.560, 14.230],
  ["M9", 169.560, 19.230],
  ["M9", 169.560, 24.230],
  ["M9", 179.960, 114.230],
  ["M9", 179.960, 119.230],
  ["M9", 179.960, 124.230],
  ["M9", 174.760, 114.230],
  ["M9", 174.760, 119.230],
  ["M9", 174.760, 124.230],
  ["M9", 169.560, 114.230],
  ["M9", 169.560, 119.230],
  ["M9", 169.560, 124.230],
  ["M9", 231.960, 64.230],
  ["M9", 231.960, 69.230],
  ["M9", 231.960, 74.230],
  ["M9", 226.760, 64.230],
  ["M9", 226.760, 69.230],
  ["M9", 226.760, 74.230],
  ["M9", 221.560, 64.230],
  ["M9", 221.560, 69.230],
  ["M9", 221.560, 74.230],
  ["M9", 216.360, 64.230],
  ["M9", 216.360, 69.230],
  ["M9", 216.360, 74.230],
  ["M9", 231.960, 164.230],
  ["M9", 231.960, 169.230],
  ["M9", 231.960, 174.230],
  ["M9", 226.760, 164.230],
  ["M9", 226.760, 169.230],
  ["M9", 226.760, 174.230],
  ["M9", 221.560, 164.230],
  ["M9", 221.560, 169.230],
  ["M9", 221.560, 174.230],
  ["M9", 216.360, 164.230],
  ["M9", 216.360, 169.230],
  ["M9", 216.360, 174.230],
  ["M9", 278.760, 14.230],
  ["M9", 278.760, 19.230],
  ["M9", 278.760, 24.230],
  ["M9", 273.560, 14.230],
  ["M9", 273.560, 19.230],
  ["M9", 273.560, 24.230],
  ["M9", 268.360, 14.230],
  ["M9", 268.360, 19.230],
  ["M9", 268.360, 24.230],
  ["M9", 278.760, 114.230],
  ["M9", 278.760, 119.230],
  ["M9", 278.760, 124.230],
  ["M9", 273.560, 114.230],
  ["M9", 273.560, 119.230],
  ["M9", 273.560, 124.230],
  ["M9", 268.360, 114.230],
  ["M9", 268.360, 119.230],
  ["M9", 268.360, 124.230],
  ["M9", 330.760, 64.230],
  ["M9", 330.760, 69.230],
  ["M9", 330.760, 74.230],
  ["M9", 325.560, 64.230],
  ["M9", 325.560, 69.230],
  ["M9", 325.560, 74.230],
  ["M9", 320.360, 64.230],
  ["M9", 320.360, 69.230],
  ["M9", 320.360, 74.230],
  ["M9", 330.760, 164.230],
  ["M9", 330.760, 169.230],
  ["M9", 330.760, 174.230],
  ["M9", 325.560, 164.230],
  ["M9", 325.560, 169.230],
  ["M9", 325.560, 174.230],
  ["M9", 320.360, 164.230],
  ["M9", 320.360, 169.230],
  ["M9", 320.360, 174.230],
  ["M9", 377.560, 14.230],
  ["M9", 377.560, 19.230],
  ["M9", 377.560, 24.230],
  ["M9", 372.360, 14.230],
  ["M9", 372.360, 19.230],
  ["M9", 372.360, 24.230],
  ["M9", 367.160, 14.230],
  ["M9", 367.160, 19.230],
  ["M9", 367.160, 24.230],
  ["M9", 377.560, 114.230],
  ["M9", 377.560, 119.230],
  ["M9", 377.560, 124.230],
  ["M9", 372.360, 114.230],
  ["M9", 372.360, 119.230],
  ["M9", 372.360, 124.230],
  ["M9", 367.160, 114.230],
  ["M9", 367.160, 119.230],
  ["M9", 367.160, 124.230],
  ["M9", 429.560, 64.230],
  ["M9", 429.560, 69.230],
  ["M9", 429.560, 74.230],
  ["M9", 424.360, 64.230],
  ["M9", 424.360, 69.230],
  ["M9", 424.360, 74.230],
  ["M9", 419.160, 64.230],
  ["M9", 419.160, 69.230],
  ["M9", 419.160, 74.230],
  ["M9", 429.560, 164.230],
  ["M9", 429.560, 169.230],
  ["M9", 429.560, 174.230],
  ["M9", 424.360, 164.230],
  ["M9", 424.360, 169.230],
  ["M9", 424.360, 174.230],
  ["M9", 419.160, 164.230],
  ["M9", 419.160, 169.230],
  ["M9", 419.160, 174.230],
  ["M9", 481.560, 14.230],
  ["M9", 481.560, 19.230],
  ["M9", 481.560, 24.230],
  ["M9", 476.360, 14.230],
  ["M9", 476.360, 19.230],
  ["M9", 476.360, 24.230],
  ["M9", 471.160, 14.230],
  ["M9", 471.160, 19.230],
  ["M9", 471.160, 24.230],
  ["M9", 481.560, 114.230],
  ["M9", 481.560, 119.230],
  ["M9", 481.560, 124.230],
  ["M9", 476.360, 114.230],
  ["M9", 476.360, 119.230],
  ["M9", 476.360, 124.230],
  ["M9", 471.160, 114.230],
  ["M9", 471.160, 119.230],
  ["M9", 471.160, 124.230],
  ["M9", 528.360, 64.230],
  ["M9", 528.360, 69.230],
  ["M9", 528.360, 74.230],
  ["M9", 523.160, 64.230],
  ["M9", 523.160, 69.230],
  ["M9", 523.160, 74.230],
  ["M9", 517.960, 64.230],
  ["M9", 517.960, 69.230],
  ["M9", 517.960, 74.230],
  ["M9", 528.360, 164.230],
  ["M9", 528.360, 169.230],
  ["M9", 528.360, 174.230],
  ["M9", 523.160, 164.230],
  ["M9", 523.160, 169.230],
  ["M9", 523.160, 174.230],
  ["M9", 517.960, 164.230],
  ["M9", 517.960, 169.230],
  ["M9", 517.960, 174.230],
  ["M9", 580.360, 14.230],
  ["M9", 580.360, 19.230],
  ["M9", 580.360, 24.230],
  ["M9", 575.160, 14.230],
  ["M9", 575.160, 19.230],
  ["M9", 575.160, 24.230],
  ["M9", 569.960, 14.230],
  ["M9", 569.960, 19.230],
  ["M9", 569.960, 24.230],
  ["M9", 580.360, 114.230],
  ["M9", 580.360, 119.230],
  ["M9", 580.360, 124.230],
  ["M9", 575.160, 114.230],
  ["M9", 575.160, 119.230],
  ["M9", 575.160, 124.230],
  ["M9", 569.960, 114.230],
  ["M9", 569.960, 119.230],
  ["M9", 569.960, 124.230],
  ["M9", 627.160, 64.230],
  ["M9", 627.160, 69.230],
  ["M9", 627.160, 74.230],
  ["M9", 621.960, 64.230],
  ["M9", 621.960, 69.230],
  ["M9", 621.960, 74.230],
  ["M9", 616.760, 64.230],
  ["M9", 616.760, 69.230],
  ["M9", 616.760, 74.230],
  ["M9", 627.160, 164.230],
  ["M9", 627.160, 169.230],
  ["M9", 627.160, 174.230],
  ["M9", 621.960, 164.230],
  ["M9", 621.960, 169.230],
  ["M9", 621.960, 174.230],
  ["M9", 616.760, 164.230],
  ["M9", 616.760, 169.230],
  ["M9", 616.760, 174.230],
  ["M9", 679.160, 14.230],
  ["M9", 679.160, 19.230],
  ["M9", 679.160, 24.230],
  ["M9", 673.960, 14.230],
  ["M9", 673.960, 19.230],
  ["M9", 673.960, 24.230],
  ["M9", 668.760, 14.230],
  ["M9", 668.760, 19.230],
  ["M9", 668.760, 24.230],
  ["M9", 679.160, 114.230],
  ["M9", 679.160, 119.230],
  ["M9", 679.160, 124.230],
  ["M9", 673.960, 114.230],
  ["M9", 673.960, 119.230],
  ["M9", 673.960, 124.230],
  ["M9", 668.760, 114.230],
  ["M9", 668.760, 119.230],
  ["M9", 668.760, 124.230],
  ["M9", 731.160, 64.230],
  ["M9", 731.160, 69.230],
  ["M9", 731.160, 74.230],
  ["M9", 725.960, 64.230],
  ["M9", 725.960, 69.230],
  ["M9", 725.960, 74.230],
  ["M9", 720.760, 64.230],
  ["M9", 720.760, 69.230],
  ["M9", 720.760, 74.230],
  ["M9", 731.160, 164.230],
  ["M9", 731.160, 169.230],
  ["M9", 731.160, 174.230],
  ["M9", 725.960, 164.230],
  ["M9", 725.960, 169.230],
  ["M9", 725.960, 174.230],
  ["M9", 720.760, 164.230],
  ["M9", 720.760, 169.230],
  ["M9", 720.760, 174.230],
  ["M9", 777.960, 14.230],
  ["M9", 777.960, 19.230],
  ["M9", 777.960, 24.230],
  ["M9", 772.760, 14.230],
  ["M9", 772.760, 19.230],
  ["M9", 772.760, 24.230],
  ["M9", 767.560, 14.230],
  ["M9", 767.560, 19.230],
  ["M9", 767.560, 24.230],
  ["M9", 777.960, 114.230],
  ["M9", 777.960, 119.230],
  ["M9", 777.960, 124.230],
  ["M9", 772.760, 114.230],
  ["M9", 772.760, 119.230],
  ["M9", 772.760, 124.230],
  ["M9", 767.560, 114.230],
  ["M9", 767.560, 119.230],
  ["M9", 767.560, 124.230],
]
