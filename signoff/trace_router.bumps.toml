# Trace router bump feed points, written by the power grid step
[power.sources]
VDD = [
  ["M9", 16.096, 4.480],
  ["M9", 16.096, 7.480],
  ["M9", 16.096, 10.480],
  ["M9", 16.096, 13.480],
  ["M9", 16.096, 16.480],
  ["M9", 16.096, 104.480],
  ["M9", 16.096, 107.480],
  ["M9", 16.096, 110.480],
  ["M9", 16.096, 113.480],
  ["M9", 16.096, 116.480],
  ["M9", 66.096, 54.480],
  ["M9", 66.096, 57.480],
  ["M9", 66.096, 60.480],
  ["M9", 66.096, 63.480],
  ["M9", 66.096, 66.480],
  ["M9", 116.096, 4.480],
  ["M9", 116.096, 7.480],
  ["M9", 116.096, 10.480],
  ["M9", 116.096, 13.480],
  ["M9", 116.096, 16.480],
  ["M9", 116.096, 104.480],
  ["M9", 116.096, 107.480],
  ["M9", 116.096, 110.480],
  ["M9", 116.096, 113.480],
  ["M9", 116.096, 116.480],
  ["M9", 166.096, 54.480],
  ["M9", 166.096, 57.480],
  ["M9", 166.096, 60.480],
  ["M9", 166.096, 63.480],
  ["M9", 166.096, 66.480],
  ["M9", 216.096, 4.480],
  ["M9", 216.096, 7.480],
  ["M9", 216.096, 10.480],
  ["M9", 216.096, 13.480],
  ["M9", 216.096, 16.480],
  ["M9", 216.096, 104.480],
  ["M9", 216.096, 107.480],
  ["M9", 216.096, 110.480],
  ["M9", 216.096, 113.480],
  ["M9", 216.096, 116.480],
  ["M9", 266.096, 54.480],
  ["M9", 266.096, 57.480],
  ["M9", 266.096, 60.480],
  ["M9", 266.096, 63.480],
  ["M9", 266.096, 66.480],
  ["M9", 316.096, 4.480],
  ["M9", 316.096, 7.480],
  ["M9", 316.096, 10.480],
  ["M9", 316.096, 13.480],
  ["M9", 316.096, 16.480],
  ["M9", 316.096, 104.480],
  ["M9", 316.096, 107.480],
  ["M9", 316.096, 110.480],
  ["M9", 316.096, 113.480],
  ["M9", 316.096, 116.480],
  ["M9", 366.096, 54.480],
  ["M9", 366.096, 57.480],
  ["M9", 366.096, 60.480],
  ["M9", 366.096, 63.480],
  ["M9", 366.096, 66.480],
  ["M9", 416.096, 4.480],
  ["M9", 416.096, 7.480],
  ["M9", 416.096, 10.480],
  ["M9", 416.096, 13.480],
  ["M9", 416.096, 16.480],
  ["M9", 416.096, 104.480],
  ["M9", 416.096, 107.480],
  ["M9", 416.096, 110.480],
  ["M9", 416.096, 113.480],
  ["M9", 416.096, 116.480],
  ["M9", 466.096, 54.480],
  ["M9", 466.096, 57.480],
  ["M9", 466.096, 60.480],
  ["M9", 466.096, 63.480],
  ["M9", 466.096, 66.480],
  ["M9", 516.096, 4.480],
  ["M9", 516.096, 7.480],
  ["M9", 516.096, 10.480],
  ["M9", 516.096, 13.480],
  ["M9", 516.096, 16.480],
  ["M9", 516.096, 104.480],
  ["M9", 516.096, 107.480],
  ["M9", 516.096, 110.480],
  ["M9", 516.096, 113.480],
  ["M9", 516.096, 116.480],
  ["M9", 566.096, 54.480],
  ["M9", 566.096, 57.480],
  ["M9", 566.096, 60.480],
  ["M9", 566.096, 63.480],
  ["M9", 566.096, 66.480],
  ["M9", 616.096, 4.480],
  ["M9", 616.096, 7.480],
  ["M9", 616.096, 10.480],
  ["M9", 616.096, 13.480],
  ["M9", 616.096, 16.480],
  ["M9", 616.096, 104.480],
  ["M9", 616.096, 107.480],
  ["M9", 616.096, 110.480],
  ["M9", 616.096, 113.480],
  ["M9", 616.096, 116.480]
]
VSS = [
  ["M9", 12.896, 54.480],
  ["M9", 12.896, 57.480],
  ["M9", 12.896, 60.480],
  ["M9", 12.896, 63.480],
  ["M9", 12.896, 66.480],
  ["M9", 62.896, 4.480],
  ["M9", 62.896, 7.480],
  ["M9", 62.896, 10.480],
  ["M9", 62.896, 13.480],
  ["M9", 62.896, 16.480],
  ["M9", 62.896, 104.480],
  ["M9", 62.896, 107.480],
  ["M9", 62.896, 110.480],
  ["M9", 62.896, 113.480],
  ["M9", 62.896, 116.480],
  ["M9", 112.896, 54.480],
  ["M9", 112.896, 57.480],
  ["M9", 112.896, 60.480],
  ["M9", 112.896, 63.480],
  ["M9", 112.896, 66.480],
  ["M9", 162.896, 4.480],
  ["M9", 162.896, 7.480],
  ["M9", 162.896, 10.480],
  ["M9", 162.896, 13.480],
  ["M9", 162.896, 16.480],
  ["M9", 162.896, 104.480],
  ["M9", 162.896, 107.480],
  ["M9", 162.896, 110.480],
  ["M9", 162.896, 113.480],
  ["M9", 162.896, 116.480],
  ["M9", 212.896, 54.480],
  ["M9", 212.896, 57.480],
  ["M9", 212.896, 60.480],
  ["M9", 212.896, 63.480],
  ["M9", 212.896, 66.480],
  ["M9", 262.896, 4.480],
  ["M9", 262.896, 7.480],
  ["M9", 262.896, 10.480],
  ["M9", 262.896, 13.480],
  ["M9", 262.896, 16.480],
  ["M9", 262.896, 104.480],
  ["M9", 262.896, 107.480],
  ["M9", 262.896, 110.480],
  ["M9", 262.896, 113.480],
  ["M9", 262.896, 116.480],
  ["M9", 312.896, 54.480],
  ["M9", 312.896, 57.480],
  ["M9", 312.896, 60.480],
  ["M9", 312.896, 63.480],
  ["M9", 312.896, 66.480],
  ["M9", 362.896, 4.480],
  ["M9", 362.896, 7.480],
  ["M9", 362.896, 10.480],
  ["M9", 362.896, 13.480],
  ["M9", 362.896, 16.480],
  ["M9", 362.896, 104.480],
  ["M9", 362.896, 107.480],
  ["M9", 362.896, 110.480],
  ["M9", 362.896, 113.480],
  ["M9", 362.896, 116.480],
  ["M9", 412.896, 54.480],
  ["M9", 412.896, 57.480],
  ["M9", 412.896, 60.480],
  ["M9", 412.896, 63.480],
  ["M9", 412.896, 66.480],
  ["M9", 462.896, 4.480],
  ["M9", 462.896, 7.480],
  ["M9", 462.896, 10.480],
  ["M9", 462.896, 13.480],
  ["M9", 462.896, 16.480],
  ["M9", 462.896, 104.480],
  ["M9", 462.896, 107.480],
  ["M9", 462.896, 110.480],
  ["M9", 462.896, 113.480],
  ["M9", 462.896, 116.480],
  ["M9", 512.896, 54.480],
  ["M9", 512.896, 57.480],
  ["M9", 512.896, 60.480],
  ["M9", 512.896, 63.480],
  ["M9", 512.896, 66.480],
  ["M9", 562.896, 4.480],
  ["M9", 562.896, 7.480],
  ["M9", 562.896, 10.480],
  ["M9", 562.896, 13.480],
  ["M9", 562.896, 16.480],
  ["M9", 562.896, 104.480],
  ["M9", 562.896, 107.480],
  ["M9", 562.896, 110.480],
  ["M9", 562.896, 113.480],
  ["M9", 562.896, 116.480],
  ["M9", 612.896, 54.480],
  ["M9", 612.896, 57.480],
  ["M9", 612.896, 60.480],
  ["M9", 612.896, 63.480],
  ["M9", 612.896, 66.480]
]
