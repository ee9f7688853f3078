# Written by flow/enargite_switch/pdn.tcl: the points where each bump pad
# meets the M9 straps of its net, 64 bumps at a 50.0 um pitch.
[power]
sources.VDD = [
  ["M9", 31.760, 6.670],
  ["M9", 31.760, 11.670],
  ["M9", 31.760, 16.670],
  ["M9", 26.560, 6.670],
  ["M9", 26.560, 11.670],
  ["M9", 26.560, 16.670],
  ["M9", 21.360, 6.670],
  ["M9", 21.360, 11.670],
  ["M9", 21.360, 16.670],
  ["M9", 31.760, 106.670],
  ["M9", 31.760, 111.670],
  ["M9", 31.760, 116.670],
  ["M9", 26.560, 106.670],
  ["M9", 26.560, 111.670],
  ["M9", 26.560, 116.670],
  ["M9", 21.360, 106.670],
  ["M9", 21.360, 111.670],
  ["M9", 21.360, 116.670],
  ["M9", 78.560, 56.670],
  ["M9", 78.560, 61.670],
  ["M9", 78.560, 66.670],
  ["M9", 73.360, 56.670],
  ["M9", 73.360, 61.670],
  ["M9", 73.360, 66.670],
  ["M9", 68.160, 56.670],
  ["M9", 68.160, 61.670],
  ["M9", 68.160, 66.670],
  ["M9", 78.560, 156.670],
  ["M9", 78.560, 161.670],
  ["M9", 78.560, 166.670],
  ["M9", 73.360, 156.670],
  ["M9", 73.360, 161.670],
  ["M9", 73.360, 166.670],
  ["M9", 68.160, 156.670],
  ["M9", 68.160, 161.670],
  ["M9", 68.160, 166.670],
  ["M9", 130.560, 6.670],
  ["M9", 130.560, 11.670],
  ["M9", 130.560, 16.670],
  ["M9", 125.360, 6.670],
  ["M9", 125.360, 11.670],
  ["M9", 125.360, 16.670],
  ["M9", 120.160, 6.670],
  ["M9", 120.160, 11.670],
  ["M9", 120.160, 16.670],
  ["M9", 130.560, 106.670],
  ["M9", 130.560, 111.670],
  ["M9", 130.560, 116.670],
  ["M9", 125.360, 106.670],
  ["M9", 125.360, 111.670],
  ["M9", 125.360, 116.670],
  ["M9", 120.160, 106.670],
  ["M9", 120.160, 111.670],
  ["M9", 120.160, 116.670],
  ["M9", 177.360, 56.670],
  ["M9", 177.360, 61.670],
  ["M9", 177.360, 66.670],
  ["M9", 172.160, 56.670],
  ["M9", 172.160, 61.670],
  ["M9", 172.160, 66.670],
  ["M9", 166.960, 56.670],
  ["M9", 166.960, 61.670],
  ["M9", 166.960, 66.670],
  ["M9", 177.360, 156.670],
  ["M9", 177.360, 161.670],
  ["M9", 177.360, 166.670],
  ["M9", 172.160, 156.670],
  ["M9", 172.160, 161.670],
  ["M9", 172.160, 166.670],
  ["M9", 166.960, 156.670],
  ["M9", 166.960, 161.670],
  ["M9", 166.960, 166.670],
  ["M9", 229.360, 6.670],
  ["M9", 229.360, 11.670],
  ["M9", 229.360, 16.670],
  ["M9", 224.160, 6.670],
  ["M9", 224.160, 11.670],
  ["M9", 224.160, 16.670],
  ["M9", 218.960, 6.670],
  ["M9", 218.960, 11.670],
  ["M9", 218.960, 16.670],
  ["M9", 229.360, 106.670],
  ["M9", 229.360, 111.670],
  ["M9", 229.360, 116.670],
  ["M9", 224.160, 106.670],
  ["M9", 224.160, 111.670],
  ["M9", 224.160, 116.670],
  ["M9", 218.960, 106.670],
  ["M9", 218.960, 111.670],
  ["M9", 218.960, 116.670],
  ["M9", 281.360, 56.670],
  ["M9", 281.360, 61.670],
  ["M9", 281.360, 66.670],
  ["M9", 276.160, 56.670],
  ["M9", 276.160, 61.670],
  ["M9", 276.160, 66.670],
  ["M9", 270.960, 56.670],
  ["M9", 270.960, 61.670],
  ["M9", 270.960, 66.670],
  ["M9", 281.360, 156.670],
  ["M9", 281.360, 161.670],
  ["M9", 281.360, 166.670],
  ["M9", 276.160, 156.670],
  ["M9", 276.160, 161.670],
  ["M9", 276.160, 166.670],
  ["M9", 270.960, 156.670],
  ["M9", 270.960, 161.670],
  ["M9", 270.960, 166.670],
  ["M9", 328.160, 6.670],
  ["M9", 328.160, 11.670],
  ["M9", 328.160, 16.670],
  ["M9", 322.960, 6.670],
  ["M9", 322.960, 11.670],
  ["M9", 322.960, 16.670],
  ["M9", 317.760, 6.670],
  ["M9", 317.760, 11.670],
  ["M9", 317.760, 16.670],
  ["M9", 328.160, 106.670],
  ["M9", 328.160, 111.670],
  ["M9", 328.160, 116.670],
  ["M9", 322.960, 106.670],
  ["M9", 322.960, 111.670],
  ["M9", 322.960, 116.670],
  ["M9", 317.760, 106.670],
  ["M9", 317.760, 111.670],
  ["M9", 317.760, 116.670],
  ["M9", 380.160, 56.670],
  ["M9", 380.160, 61.670],
  ["M9", 380.160, 66.670],
  ["M9", 374.960, 56.670],
  ["M9", 374.960, 61.670],
  ["M9", 374.960, 66.670],
  ["M9", 369.760, 56.670],
  ["M9", 369.760, 61.670],
  ["M9", 369.760, 66.670],
  ["M9", 380.160, 156.670],
  ["M9", 380.160, 161.670],
  ["M9", 380.160, 166.670],
  ["M9", 374.960, 156.670],
  ["M9", 374.960, 161.670],
  ["M9", 374.960, 166.670],
  ["M9", 369.760, 156.670],
  ["M9", 369.760, 161.670],
  ["M9", 369.760, 166.670],
  ["M9", 432.160, 6.670],
  ["M9", 432.160, 11.670],
  ["M9", 432.160, 16.670],
  ["M9", 426.960, 6.670],
  ["M9", 426.960, 11.670],
  ["M9", 426.960, 16.670],
  ["M9", 421.760, 6.670],
  ["M9", 421.760, 11.670],
  ["M9", 421.760, 16.670],
  ["M9", 416.560, 6.670],
  ["M9", 416.560, 11.670],
  ["M9", 416.560, 16.670],
  ["M9", 432.160, 106.670],
  ["M9", 432.160, 111.670],
  ["M9", 432.160, 116.670],
  ["M9", 426.960, 106.670],
  ["M9", 426.960, 111.670],
  ["M9", 426.960, 116.670],
  ["M9", 421.760, 106.670],
  ["M9", 421.760, 111.670],
  ["M9", 421.760, 116.670],
  ["M9", 416.560, 106.670],
  ["M9", 416.560, 111.670],
  ["M9", 416.560, 116.670],
  ["M9", 478.960, 56.670],
  ["M9", 478.960, 61.670],
  ["M9", 478.960, 66.670],
  ["M9", 473.760, 56.670],
  ["M9", 473.760, 61.670],
  ["M9", 473.760, 66.670],
  ["M9", 468.560, 56.670],
  ["M9", 468.560, 61.670],
  ["M9", 468.560, 66.670],
  ["M9", 478.960, 156.670],
  ["M9", 478.960, 161.670],
  ["M9", 478.960, 166.670],
  ["M9", 473.760, 156.670],
  ["M9", 473.760, 161.670],
  ["M9", 473.760, 166.670],
  ["M9", 468.560, 156.670],
  ["M9", 468.560, 161.670],
  ["M9", 468.560, 166.670],
  ["M9", 530.960, 6.670],
  ["M9", 530.960, 11.670],
  ["M9", 530.960, 16.670],
  ["M9", 525.760, 6.670],
  ["M9", 525.760, 11.670],
  ["M9", 525.760, 16.670],
  ["M9", 520.560, 6.670],
  ["M9", 520.560, 11.670],
  ["M9", 520.560, 16.670],
  ["M9", 530.960, 106.670],
  ["M9", 530.960, 111.670],
  ["M9", 530.960, 116.670],
  ["M9", 525.760, 106.670],
  ["M9", 525.760, 111.670],
  ["M9", 525.760, 116.670],
  ["M9", 520.560, 106.670],
  ["M9", 520.560, 111.670],
  ["M9", 520.560, 116.670],
  ["M9", 577.760, 56.670],
  ["M9", 577.760, 61.670],
  ["M9", 577.760, 66.670],
  ["M9", 572.560, 56.670],
  ["M9", 572.560, 61.670],
  ["M9", 572.560, 66.670],
  ["M9", 567.360, 56.670],
  ["M9", 567.360, 61.670],
  ["M9", 567.360, 66.670],
  ["M9", 577.760, 156.670],
  ["M9", 577.760, 161.670],
  ["M9", 577.760, 166.670],
  ["M9", 572.560, 156.670],
  ["M9", 572.560, 161.670],
  ["M9", 572.560, 166.670],
  ["M9", 567.360, 156.670],
  ["M9", 567.360, 161.670],
  ["M9", 567.360, 166.670],
  ["M9", 629.760, 6.670],
  ["M9", 629.760, 11.670],
  ["M9", 629.760, 16.670],
  ["M9", 624.560, 6.670],
  ["M9", 624.560, 11.670],
  ["M9", 624.560, 16.670],
  ["M9", 619.360, 6.670],
  ["M9", 619.360, 11.670],
  ["M9", 619.360, 16.670],
  ["M9", 629.760, 106.670],
  ["M9", 629.760, 111.670],
  ["M9", 629.760, 116.670],
  ["M9", 624.560, 106.670],
  ["M9", 624.560, 111.670],
  ["M9", 624.560, 116.670],
  ["M9", 619.360, 106.670],
  ["M9", 619.360, 111.670],
  ["M9", 619.360, 116.670],
  ["M9", 681.760, 56.670],
  ["M9", 681.760, 61.670],
  ["M9", 681.760, 66.670],
  ["M9", 676.560, 56.670],
  ["M9", 676.560, 61.670],
  ["M9", 676.560, 66.670],
  ["M9", 671.360, 56.670],
  ["M9", 671.360, 61.670],
  ["M9", 671.360, 66.670],
  ["M9", 681.760, 156.670],
  ["M9", 681.760, 161.670],
  ["M9", 681.760, 166.670],
  ["M9", 676.560, 156.670],
  ["M9", 676.560, 161.670],
  ["M9", 676.560, 166.670],
  ["M9", 671.360, 156.670],
  ["M9", 671.360, 161.670],
  ["M9", 671.360, 166.670],
  ["M9", 728.560, 6.670],
  ["M9", 728.560, 11.670],
  ["M9", 728.560, 16.670],
  ["M9", 723.360, 6.670],
  ["M9", 723.360, 11.670],
  ["M9", 723.360, 16.670],
  ["M9", 718.160, 6.670],
  ["M9", 718.160, 11.670],
  ["M9", 718.160, 16.670],
  ["M9", 728.560, 106.670],
  ["M9", 728.560, 111.670],
  ["M9", 728.560, 116.670],
  ["M9", 723.360, 106.670],
  ["M9", 723.360, 111.670],
  ["M9", 723.360, 116.670],
  ["M9", 718.160, 106.670],
  ["M9", 718.160, 111.670],
  ["M9", 718.160, 116.670],
  ["M9", 780.560, 56.670],
  ["M9", 780.560, 61.670],
  ["M9", 780.560, 66.670],
  ["M9", 775.360, 56.670],
  ["M9", 775.360, 61.670],
  ["M9", 775.360, 66.670],
  ["M9", 770.160, 56.670],
  ["M9", 770.160, 61.670],
  ["M9", 770.160, 66.670],
  ["M9", 780.560, 156.670],
  ["M9", 780.560, 161.670],
  ["M9", 780.560, 166.670],
  ["M9", 775.360, 156.670],
  ["M9", 775.360, 161.670],
  ["M9", 775.360, 166.670],
  ["M9", 770.160, 156.670],
  ["M9", 770.160, 161.670],
  ["M9", 770.160, 166.670],
]
sources.VSS = [
  ["M9", 29.160, 56.670],
  ["M9", 29.160, 61.670],
  ["M9", 29.160, 66.670],
  ["M9", 23.960, 56.670],
  ["M9", 23.960, 61.670],
  ["M9", 23.960, 66.670],
  ["M9", 18.760, 56.670],
  ["M9", 18.760, 61.670],
  ["M9", 18.760, 66.670],
  ["M9", 29.160, 156.670],
  ["M9", 29.160, 161.670],
  ["M9", 29.160, 166.670],
  ["M9", 23.960, 156.670],
  ["M9", 23.960, 161.670],
  ["M9", 23.960, 166.670],
  ["M9", 18.760, 156.670],
  ["M9", 18.760, 161.670],
  ["M9", 18.760, 166.670],
  ["M9", 81.160, 6.670],
  ["M9", 81.160, 11.670],
  ["M9", 81.160, 16.670],
  ["M9", 75.960, 6.670],
  ["M9", 75.960, 11.670],
  ["M9", 75.960, 16.670],
  ["M9", 70.760, 6.670],
  ["M9", 70.760, 11.670],
  ["M9", 70.760, 16.670],
  ["M9", 81.160, 106.670],
  ["M9", 81.160, 111.670],
  ["M9", 81.160, 116.670],
  ["M9", 75.960, 106.670],
  ["M9", 75.960, 111.670],
  ["M9", 75.960, 116.670],
  ["M9", 70.760, 106.670],
  ["M9", 70.760, 111.670],
  ["M9", 70.760, 116.670],
  ["M9", 127.960, 56.670],
  ["M9", 127.960, 61.670],
  ["M9", 127.960, 66.670],
  ["M9", 122.760, 56.670],
  ["M9", 122.760, 61.670],
  ["M9", 122.760, 66.670],
  ["M9", 117.560, 56.670],
  ["M9", 117.560, 61.670],
  ["M9", 117.560, 66.670],
  ["M9", 127.960, 156.670],
  ["M9", 127.960, 161.670],
  ["M9", 127.960, 166.670],
  ["M9", 122.760, 156.670],
  ["M9", 122.760, 161.670],
  ["M9", 122.760, 166.670],
  ["M9", 117.560, 156.670],
  ["M9", 117.560, 161.670],
  ["M9", 117.560, 166.670],
  ["M9", 179.960, 6.670],
  ["M9", 179.960, 11.670],
  ["M9", 179.960, 16.670],
  ["M9", 174.760, 6.670],
  ["M9", 174.760, 11.670],
  ["M9", 174.760, 16.670],
  ["M9", 169.560, 6.670],
  ["M9", 169.560, 11.670],
  ["M9", 169.560, 16.670],
  ["M9", 179.960, 106.670],
  ["M9", 179.960, 111.670],
  ["M9", 179.960, 116.670],
  ["M9", 174.760, 106.670],
  ["M9", 174.760, 111.670],
  ["M9", 174.760, 116.670],
  ["M9", 169.560, 106.670],
  ["M9", 169.560, 111.670],
  ["M9", 169.560, 116.670],
  ["M9", 231.960, 56.670],
  ["M9", 231.960, 61.670],
  ["M9", 231.960, 66.670],
  ["M9", 226.760, 56.670],
  ["M9", 226.760, 61.670],
  ["M9", 226.760, 66.670],
  ["M9", 221.560, 56.670],
  ["M9", 221.560, 61.670],
  ["M9", 221.560, 66.670],
  ["M9", 216.360, 56.670],
  ["M9", 216.360, 61.670],
  ["M9", 216.360, 66.670],
  ["M9", 231.960, 156.670],
  ["M9", 231.960, 161.670],
  ["M9", 231.960, 166.670],
  ["M9", 226.760, 156.670],
  ["M9", 226.760, 161.670],
  ["M9", 226.760, 166.670],
  ["M9", 221.560, 156.670],
  ["M9", 221.560, 161.670],
  ["M9", 221.560, 166.670],
  ["M9", 216.360, 156.670],
  ["M9", 216.360, 161.670],
  ["M9", 216.360, 166.670],
  ["M9", 278.760, 6.670],
  ["M9", 278.760, 11.670],
  ["M9", 278.760, 16.670],
  ["M9", 273.560, 6.670],
  ["M9", 273.560, 11.670],
  ["M9", 273.560, 16.670],
  ["M9", 268.360, 6.670],
  ["M9", 268.360, 11.670],
  ["M9", 268.360, 16.670],
  ["M9", 278.760, 106.670],
  ["M9", 278.760, 111.670],
  ["M9", 278.760, 116.670],
  ["M9", 273.560, 106.670],
  ["M9", 273.560, 111.670],
  ["M9", 273.560, 116.670],
  ["M9", 268.360, 106.670],
  ["M9", 268.360, 111.670],
  ["M9", 268.360, 116.670],
  ["M9", 330.760, 56.670],
  ["M9", 330.760, 61.670],
  ["M9", 330.760, 66.670],
  ["M9", 325.560, 56.670],
  ["M9", 325.560, 61.670],
  ["M9", 325.560, 66.670],
  ["M9", 320.360, 56.670],
  ["M9", 320.360, 61.670],
  ["M9", 320.360, 66.670],
  ["M9", 330.760, 156.670],
  ["M9", 330.760, 161.670],
  ["M9", 330.760, 166.670],
  ["M9", 325.560, 156.670],
  ["M9", 325.560, 161.670],
  ["M9", 325.560, 166.670],
  ["M9", 320.360, 156.670],
  ["M9", 320.360, 161.670],
  ["M9", 320.360, 166.670],
  ["M9", 377.560, 6.670],
  ["M9", 377.560, 11.670],
  ["M9", 377.560, 16.670],
  ["M9", 372.360, 6.670],
  ["M9", 372.360, 11.670],
  ["M9", 372.360, 16.670],
  ["M9", 367.160, 6.670],
  ["M9", 367.160, 11.670],
  ["M9", 367.160, 16.670],
  ["M9", 377.560, 106.670],
  ["M9", 377.560, 111.670],
  ["M9", 377.560, 116.670],
  ["M9", 372.360, 106.670],
  ["M9", 372.360, 111.670],
  ["M9", 372.360, 116.670],
  ["M9", 367.160, 106.670],
  ["M9", 367.160, 111.670],
  ["M9", 367.160, 116.670],
  ["M9", 429.560, 56.670],
  ["M9", 429.560, 61.670],
  ["M9", 429.560, 66.670],
  ["M9", 424.360, 56.670],
  ["M9", 424.360, 61.670],
  ["M9", 424.360, 66.670],
  ["M9", 419.160, 56.670],
  ["M9", 419.160, 61.670],
  ["M9", 419.160, 66.670],
  ["M9", 429.560, 156.670],
  ["M9", 429.560, 161.670],
  ["M9", 429.560, 166.670],
  ["M9", 424.360, 156.670],
  ["M9", 424.360, 161.670],
  ["M9", 424.360, 166.670],
  ["M9", 419.160, 156.670],
  ["M9", 419.160, 161.670],
  ["M9", 419.160, 166.670],
  ["M9", 481.560, 6.670],
  ["M9", 481.560, 11.670],
  ["M9", 481.560, 16.670],
  ["M9", 476.360, 6.670],
  ["M9", 476.360, 11.670],
  ["M9", 476.360, 16.670],
  ["M9", 471.160, 6.670],
  ["M9", 471.160, 11.670],
  ["M9", 471.160, 16.670],
  ["M9", 481.560, 106.670],
  ["M9", 481.560, 111.670],
  ["M9", 481.560, 116.670],
  ["M9", 476.360, 106.670],
  ["M9", 476.360, 111.670],
  ["M9", 476.360, 116.670],
  ["M9", 471.160, 106.670],
  ["M9", 471.160, 111.670],
  ["M9", 471.160, 116.670],
  ["M9", 528.360, 56.670],
  ["M9", 528.360, 61.670],
  ["M9", 528.360, 66.670],
  ["M9", 523.160, 56.670],
  ["M9", 523.160, 61.670],
  ["M9", 523.160, 66.670],
  ["M9", 517.960, 56.670],
  ["M9", 517.960, 61.670],
  ["M9", 517.960, 66.670],
  ["M9", 528.360, 156.670],
  ["M9", 528.360, 161.670],
  ["M9", 528.360, 166.670],
  ["M9", 523.160, 156.670],
  ["M9", 523.160, 161.670],
  ["M9", 523.160, 166.670],
  ["M9", 517.960, 156.670],
  ["M9", 517.960, 161.670],
  ["M9", 517.960, 166.670],
  ["M9", 580.360, 6.670],
  ["M9", 580.360, 11.670],
  ["M9", 580.360, 16.670],
  ["M9", 575.160, 6.670],
  ["M9", 575.160, 11.670],
  ["M9", 575.160, 16.670],
  ["M9", 569.960, 6.670],
  ["M9", 569.960, 11.670],
  ["M9", 569.960, 16.670],
  ["M9", 580.360, 106.670],
  ["M9", 580.360, 111.670],
  ["M9", 580.360, 116.670],
  ["M9", 575.160, 106.670],
  ["M9", 575.160, 111.670],
  ["M9", 575.160, 116.670],
  ["M9", 569.960, 106.670],
  ["M9", 569.960, 111.670],
  ["M9", 569.960, 116.670],
  ["M9", 627.160, 56.670],
  ["M9", 627.160, 61.670],
  ["M9", 627.160, 66.670],
  ["M9", 621.960, 56.670],
  ["M9", 621.960, 61.670],
  ["M9", 621.960, 66.670],
  ["M9", 616.760, 56.670],
  ["M9", 616.760, 61.670],
  ["M9", 616.760, 66.670],
  ["M9", 627.160, 156.670],
  ["M9", 627.160, 161.670],
  ["M9", 627.160, 166.670],
  ["M9", 621.960, 156.670],
  ["M9", 621.960, 161.670],
  ["M9", 621.960, 166.670],
  ["M9", 616.760, 156.670],
  ["M9", 616.760, 161.670],
  ["M9", 616.760, 166.670],
  ["M9", 679.160, 6.670],
  ["M9", 679.160, 11.670],
  ["M9", 679.160, 16.670],
  ["M9", 673.960, 6.670],
  ["M9", 673.960, 11.670],
  ["M9", 673.960, 16.670],
  ["M9", 668.760, 6.670],
  ["M9", 668.760, 11.670],
  ["M9", 668.760, 16.670],
  ["M9", 679.160, 106.670],
  ["M9", 679.160, 111.670],
  ["M9", 679.160, 116.670],
  ["M9", 673.960, 106.670],
  ["M9", 673.960, 111.670],
  ["M9", 673.960, 116.670],
  ["M9", 668.760, 106.670],
  ["M9", 668.760, 111.670],
  ["M9", 668.760, 116.670],
  ["M9", 731.160, 56.670],
  ["M9", 731.160, 61.670],
  ["M9", 731.160, 66.670],
  ["M9", 725.960, 56.670],
  ["M9", 725.960, 61.670],
  ["M9", 725.960, 66.670],
  ["M9", 720.760, 56.670],
  ["M9", 720.760, 61.670],
  ["M9", 720.760, 66.670],
  ["M9", 731.160, 156.670],
  ["M9", 731.160, 161.670],
  ["M9", 731.160, 166.670],
  ["M9", 725.960, 156.670],
  ["M9", 725.960, 161.670],
  ["M9", 725.960, 166.670],
  ["M9", 720.760, 156.670],
  ["M9", 720.760, 161.670],
  ["M9", 720.760, 166.670],
  ["M9", 777.960, 6.670],
  ["M9", 777.960, 11.670],
  ["M9", 777.960, 16.670],
  ["M9", 772.760, 6.670],
  ["M9", 772.760, 11.670],
  ["M9", 772.760, 16.670],
  ["M9", 767.560, 6.670],
  ["M9", 767.560, 11.670],
  ["M9", 767.560, 16.670],
  ["M9", 777.960, 106.670],
  ["M9", 777.960, 111.670],
  ["M9", 777.960, 116.670],
  ["M9", 772.760, 106.670],
  ["M9", 772.760, 111.670],
  ["M9", 772.760, 116.670],
  ["M9", 767.560, 106.670],
  ["M9", 767.560, 111.670],
  ["M9", 767.560, 116.670],
]
