[power]
sources.VDD = [
  ["M9", 16.840, 17.580],
  ["M9", 16.840, 22.580],
  ["M9", 16.840, 27.580],
  ["M9", 21.840, 17.580],
  ["M9", 21.840, 22.580],
  ["M9", 21.840, 27.580],
  ["M9", 26.840, 17.580],
  ["M9", 26.840, 22.580],
  ["M9", 26.840, 27.580],
  ["M9", 16.840, 67.580],
  ["M9", 16.840, 72.580],
  ["M9", 16.840, 77.580],
  ["M9", 21.840, 67.580],
  ["M9", 21.840, 72.580],
  ["M9", 21.840, 77.580],
  ["M9", 26.840, 67.580],
  ["M9", 26.840, 72.580],
  ["M9", 26.840, 77.580],
  ["M9", 16.840, 117.580],
  ["M9", 16.840, 122.580],
  ["M9", 16.840, 127.580],
  ["M9", 21.840, 117.580],
  ["M9", 21.840, 122.580],
  ["M9", 21.840, 127.580],
  ["M9", 26.840, 117.580],
  ["M9", 26.840, 122.580],
  ["M9", 26.840, 127.580],
  ["M9", 16.840, 167.580],
  ["M9", 16.840, 172.580],
  ["M9", 16.840, 177.580],
  ["M9", 21.840, 167.580],
  ["M9", 21.840, 172.580],
  ["M9", 21.840, 177.580],
  ["M9", 26.840, 167.580],
  ["M9", 26.840, 172.580],
  ["M9", 26.840, 177.580],
  ["M9", 16.840, 217.580],
  ["M9", 16.840, 222.580],
  ["M9", 16.840, 227.580],
  ["M9", 21.840, 217.580],
  ["M9", 21.840, 222.580],
  ["M9", 21.840, 227.580],
  ["M9", 26.840, 217.580],
  ["M9", 26.840, 222.580],
  ["M9", 26.840, 227.580],
  ["M9", 66.840, 17.580],
  ["M9", 66.840, 22.580],
  ["M9", 66.840, 27.580],
  ["M9", 71.840, 17.580],
  ["M9", 71.840, 22.580],
  ["M9", 71.840, 27.580],
  ["M9", 76.840, 17.580],
  ["M9", 76.840, 22.580],
  ["M9", 76.840, 27.580],
  ["M9", 66.840, 67.580],
  ["M9", 66.840, 72.580],
  ["M9", 66.840, 77.580],
  ["M9", 71.840, 67.580],
  ["M9", 71.840, 72.580],
  ["M9", 71.840, 77.580],
  ["M9", 76.840, 67.580],
  ["M9", 76.840, 72.580],
  ["M9", 76.840, 77.580],
  ["M9", 66.840, 117.580],
  ["M9", 66.840, 122.580],
  ["M9", 66.840, 127.580],
  ["M9", 71.840, 117.580],
  ["M9", 71.840, 122.580],
  ["M9", 71.840, 127.580],
  ["M9", 76.840, 117.580],
  ["M9", 76.840, 122.580],
  ["M9", 76.840, 127.580],
  ["M9", 66.840, 167.580],
  ["M9", 66.840, 172.580],
  ["M9", 66.840, 177.580],
  ["M9", 71.840, 167.580],
  ["M9", 71.840, 172.580],
  ["M9", 71.840, 177.580],
  ["M9", 76.840, 167.580],
  ["M9", 76.840, 172.580],
  ["M9", 76.840, 177.580],
  ["M9", 66.840, 217.580],
  ["M9", 66.840, 222.580],
  ["M9", 66.840, 227.580],
  ["M9", 71.840, 217.580],
  ["M9", 71.840, 222.580],
  ["M9", 71.840, 227.580],
  ["M9", 76.840, 217.580],
  ["M9", 76.840, 222.580],
  ["M9", 76.840, 227.580],
  ["M9", 116.840, 17.580],
  ["M9", 116.840, 22.580],
  ["M9", 116.840, 27.580],
  ["M9", 121.840, 17.580],
  ["M9", 121.840, 22.580],
  ["M9", 121.840, 27.580],
  ["M9", 126.840, 17.580],
  ["M9", 126.840, 22.580],
  ["M9", 126.840, 27.580],
  ["M9", 116.840, 67.580],
  ["M9", 116.840, 72.580],
  ["M9", 116.840, 77.580],
  ["M9", 121.840, 67.580],
  ["M9", 121.840, 72.580],
  ["M9", 121.840, 77.580],
  ["M9", 126.840, 67.580],
  ["M9", 126.840, 72.580],
  ["M9", 126.840, 77.580],
  ["M9", 116.840, 117.580],
  ["M9", 116.840, 122.580],
  ["M9", 116.840, 127.580],
  ["M9", 121.840, 117.580],
  ["M9", 121.840, 122.580],
  ["M9", 121.840, 127.580],
  ["M9", 126.840, 117.580],
  ["M9", 126.840, 122.580],
  ["M9", 126.840, 127.580],
  ["M9", 116.840, 167.580],
  ["M9", 116.840, 172.580],
  ["M9", 116.840, 177.580],
  ["M9", 121.840, 167.580],
  ["M9", 121.840, 172.580],
  ["M9", 121.840, 177.580],
  ["M9", 126.840, 167.580],
  ["M9", 126.840, 172.580],
  ["M9", 126.840, 177.580],
  ["M9", 116.840, 217.580],
  ["M9", 116.840, 222.580],
  ["M9", 116.840, 227.580],
  ["M9", 121.840, 217.580],
  ["M9", 121.840, 222.580],
  ["M9", 121.840, 227.580],
  ["M9", 126.840, 217.580],
  ["M9", 126.840, 222.580],
  ["M9", 126.840, 227.580],
  ["M9", 166.840, 17.580],
  ["M9", 166.840, 22.580],
  ["M9", 166.840, 27.580],
  ["M9", 171.840, 17.580],
  ["M9", 171.840, 22.580],
  ["M9", 171.840, 27.580],
  ["M9", 176.840, 17.580],
  ["M9", 176.840, 22.580],
  ["M9", 176.840, 27.580],
  ["M9", 166.840, 67.580],
  ["M9", 166.840, 72.580],
  ["M9", 166.840, 77.580],
  ["M9", 171.840, 67.580],
  ["M9", 171.840, 72.580],
  ["M9", 171.840, 77.580],
  ["M9", 176.840, 67.580],
  ["M9", 176.840, 72.580],
  ["M9", 176.840, 77.580],
  ["M9", 166.840, 117.580],
  ["M9", 166.840, 122.580],
  ["M9", 166.840, 127.580],
  ["M9", 171.840, 117.580],
  ["M9", 171.840, 122.580],
  ["M9", 171.840, 127.580],
  ["M9", 176.840, 117.580],
  ["M9", 176.840, 122.580],
  ["M9", 176.840, 127.580],
  ["M9", 166.840, 167.580],
  ["M9", 166.840, 172.580],
  ["M9", 166.840, 177.580],
  ["M9", 171.840, 167.580],
  ["M9", 171.840, 172.580],
  ["M9", 171.840, 177.580],
  ["M9", 176.840, 167.580],
  ["M9", 176.840, 172.580],
  ["M9", 176.840, 177.580],
  ["M9", 166.840, 217.580],
  ["M9", 166.840, 222.580],
  ["M9", 166.840, 227.580],
  ["M9", 171.840, 217.580],
  ["M9", 171.840, 222.580],
  ["M9", 171.840, 227.580],
  ["M9", 176.840, 217.580],
  ["M9", 176.840, 222.580],
  ["M9", 176.840, 227.580],
  ["M9", 216.840, 17.580],
  ["M9", 216.840, 22.580],
  ["M9", 216.840, 27.580],
  ["M9", 221.840, 17.580],
  ["M9", 221.840, 22.580],
  ["M9", 221.840, 27.580],
  ["M9", 226.840, 17.580],
  ["M9", 226.840, 22.580],
  ["M9", 226.840, 27.580],
  ["M9", 216.840, 67.580],
  ["M9", 216.840, 72.580],
  ["M9", 216.840, 77.580],
  ["M9", 221.840, 67.580],
  ["M9", 221.840, 72.580],
  ["M9", 221.840, 77.580],
  ["M9", 226.840, 67.580],
  ["M9", 226.840, 72.580],
  ["M9", 226.840, 77.580],
  ["M9", 216.840, 117.580],
  ["M9", 216.840, 122.580],
  ["M9", 216.840, 127.580],
  ["M9", 221.840, 117.580],
  ["M9", 221.840, 122.580],
  ["M9", 221.840, 127.580],
  ["M9", 226.840, 117.580],
  ["M9", 226.840, 122.580],
  ["M9", 226.840, 127.580],
  ["M9", 216.840, 167.580],
  ["M9", 216.840, 172.580],
  ["M9", 216.840, 177.580],
  ["M9", 221.840, 167.580],
  ["M9", 221.840, 172.580],
  ["M9", 221.840, 177.580],
  ["M9", 226.840, 167.580],
  ["M9", 226.840, 172.580],
  ["M9", 226.840, 177.580],
  ["M9", 216.840, 217.580],
  ["M9", 216.840, 222.580],
  ["M9", 216.840, 227.580],
  ["M9", 221.840, 217.580],
  ["M9", 221.840, 222.580],
  ["M9", 221.840, 227.580],
  ["M9", 226.840, 217.580],
  ["M9", 226.840, 222.580],
  ["M9", 226.840, 227.580],
  ["M9", 266.840, 17.580],
  ["M9", 266.840, 22.580],
  ["M9", 266.840, 27.580],
  ["M9", 271.840, 17.580],
  ["M9", 271.840, 22.580],
  ["M9", 271.840, 27.580],
  ["M9", 276.840, 17.580],
  ["M9", 276.840, 22.580],
  ["M9", 276.840, 27.580],
  ["M9", 266.840, 67.580],
  ["M9", 266.840, 72.580],
  ["M9", 266.840, 77.580],
  ["M9", 271.840, 67.580],
  ["M9", 271.840, 72.580],
  ["M9", 271.840, 77.580],
  ["M9", 276.840, 67.580],
  ["M9", 276.840, 72.580],
  ["M9", 276.840, 77.580],
  ["M9", 266.840, 117.580],
  ["M9", 266.840, 122.580],
  ["M9", 266.840, 127.580],
  ["M9", 271.840, 117.580],
  ["M9", 271.840, 122.580],
  ["M9", 271.840, 127.580],
  ["M9", 276.840, 117.580],
  ["M9", 276.840, 122.580],
  ["M9", 276.840, 127.580],
  ["M9", 266.840, 167.580],
  ["M9", 266.840, 172.580],
  ["M9", 266.840, 177.580],
  ["M9", 271.840, 167.580],
  ["M9", 271.840, 172.580],
  ["M9", 271.840, 177.580],
  ["M9", 276.840, 167.580],
  ["M9", 276.840, 172.580],
  ["M9", 276.840, 177.580],
  ["M9", 266.840, 217.580],
  ["M9", 266.840, 222.580],
  ["M9", 266.840, 227.580],
  ["M9", 271.840, 217.580],
  ["M9", 271.840, 222.580],
  ["M9", 271.840, 227.580],
  ["M9", 276.840, 217.580],
  ["M9", 276.840, 222.580],
  ["M9", 276.840, 227.580],
  ["M9", 316.840, 17.580],
  ["M9", 316.840, 22.580],
  ["M9", 316.840, 27.580],
  ["M9", 321.840, 17.580],
  ["M9", 321.840, 22.580],
  ["M9", 321.840, 27.580],
  ["M9", 326.840, 17.580],
  ["M9", 326.840, 22.580],
  ["M9", 326.840, 27.580],
  ["M9", 316.840, 67.580],
  ["M9", 316.840, 72.580],
  ["M9", 316.840, 77.580],
  ["M9", 321.840, 67.580],
  ["M9", 321.840, 72.580],
  ["M9", 321.840, 77.580],
  ["M9", 326.840, 67.580],
  ["M9", 326.840, 72.580],
  ["M9", 326.840, 77.580],
  ["M9", 316.840, 117.580],
  ["M9", 316.840, 122.580],
  ["M9", 316.840, 127.580],
  ["M9", 321.840, 117.580],
  ["M9", 321.840, 122.580],
  ["M9", 321.840, 127.580],
  ["M9", 326.840, 117.580],
  ["M9", 326.840, 122.580],
  ["M9", 326.840, 127.580],
  ["M9", 316.840, 167.580],
  ["M9", 316.840, 172.580],
  ["M9", 316.840, 177.580],
  ["M9", 321.840, 167.580],
  ["M9", 321.840, 172.580],
  ["M9", 321.840, 177.580],
  ["M9", 326.840, 167.580],
  ["M9", 326.840, 172.580],
  ["M9", 326.840, 177.580],
  ["M9", 316.840, 217.580],
  ["M9", 316.840, 222.580],
  ["M9", 316.840, 227.580],
  ["M9", 321.840, 217.580],
  ["M9", 321.840, 222.580],
  ["M9", 321.840, 227.580],
  ["M9", 326.840, 217.580],
  ["M9", 326.840, 222.580],
  ["M9", 326.840, 227.580],
  ["M9", 366.840, 17.580],
  ["M9", 366.840, 22.580],
  ["M9", 366.840, 27.580],
  ["M9", 371.840, 17.580],
  ["M9", 371.840, 22.580],
  ["M9", 371.840, 27.580],
  ["M9", 376.840, 17.580],
  ["M9", 376.840, 22.580],
  ["M9", 376.840, 27.580],
  ["M9", 366.840, 67.580],
  ["M9", 366.840, 72.580],
  ["M9", 366.840, 77.580],
  ["M9", 371.840, 67.580],
  ["M9", 371.840, 72.580],
  ["M9", 371.840, 77.580],
  ["M9", 376.840, 67.580],
  ["M9", 376.840, 72.580],
  ["M9", 376.840, 77.580],
  ["M9", 366.840, 117.580],
  ["M9", 366.840, 122.580],
  ["M9", 366.840, 127.580],
  ["M9", 371.840, 117.580],
  ["M9", 371.840, 122.580],
  ["M9", 371.840, 127.580],
  ["M9", 376.840, 117.580],
  ["M9", 376.840, 122.580],
  ["M9", 376.840, 127.580],
  ["M9", 366.840, 167.580],
  ["M9", 366.840, 172.580],
  ["M9", 366.840, 177.580],
  ["M9", 371.840, 167.580],
  ["M9", 371.840, 172.580],
  ["M9", 371.840, 177.580],
  ["M9", 376.840, 167.580],
  ["M9", 376.840, 172.580],
  ["M9", 376.840, 177.580],
  ["M9", 366.840, 217.580],
  ["M9", 366.840, 222.580],
  ["M9", 366.840, 227.580],
  ["M9", 371.840, 217.580],
  ["M9", 371.840, 222.580],
  ["M9", 371.840, 227.580],
  ["M9", 376.840, 217.580],
  ["M9", 376.840, 222.580],
  ["M9", 376.840, 227.580],
  ["M9", 416.840, 17.580],
  ["M9", 416.840, 22.580],
  ["M9", 416.840, 27.580],
  ["M9", 421.840, 17.580],
  ["M9", 421.840, 22.580],
  ["M9", 421.840, 27.580],
  ["M9", 426.840, 17.580],
  ["M9", 426.840, 22.580],
  ["M9", 426.840, 27.580],
  ["M9", 416.840, 67.580],
  ["M9", 416.840, 72.580],
  ["M9", 416.840, 77.580],
  ["M9", 421.840, 67.580],
  ["M9", 421.840, 72.580],
  ["M9", 421.840, 77.580],
  ["M9", 426.840, 67.580],
  ["M9", 426.840, 72.580],
  ["M9", 426.840, 77.580],
  ["M9", 416.840, 117.580],
  ["M9", 416.840, 122.580],
  ["M9", 416.840, 127.580],
  ["M9", 421.840, 117.580],
  ["M9", 421.840, 122.580],
  ["M9", 421.840, 127.580],
  ["M9", 426.840, 117.580],
  ["M9", 426.840, 122.580],
  ["M9", 426.840, 127.580],
  ["M9", 416.840, 167.580],
  ["M9", 416.840, 172.580],
  ["M9", 416.840, 177.580],
  ["M9", 421.840, 167.580],
  ["M9", 421.840, 172.580],
  ["M9", 421.840, 177.580],
  ["M9", 426.840, 167.580],
  ["M9", 426.840, 172.580],
  ["M9", 426.840, 177.580],
  ["M9", 416.840, 217.580],
  ["M9", 416.840, 222.580],
  ["M9", 416.840, 227.580],
  ["M9", 421.840, 217.580],
  ["M9", 421.840, 222.580],
  ["M9", 421.840, 227.580],
  ["M9", 426.840, 217.580],
  ["M9", 426.840, 222.580],
  ["M9", 426.840, 227.580],
  ["M9", 466.840, 17.580],
  ["M9", 466.840, 22.580],
  ["M9", 466.840, 27.580],
  ["M9", 471.840, 17.580],
  ["M9", 471.840, 22.580],
  ["M9", 471.840, 27.580],
  ["M9", 476.840, 17.580],
  ["M9", 476.840, 22.580],
  ["M9", 476.840, 27.580],
  ["M9", 466.840, 67.580],
  ["M9", 466.840, 72.580],
  ["M9", 466.840, 77.580],
  ["M9", 471.840, 67.580],
  ["M9", 471.840, 72.580],
  ["M9", 471.840, 77.580],
  ["M9", 476.840, 67.580],
  ["M9", 476.840, 72.580],
  ["M9", 476.840, 77.580],
  ["M9", 466.840, 117.580],
  ["M9", 466.840, 122.580],
  ["M9", 466.840, 127.580],
  ["M9", 471.840, 117.580],
  ["M9", 471.840, 122.580],
  ["M9", 471.840, 127.580],
  ["M9", 476.840, 117.580],
  ["M9", 476.840, 122.580],
  ["M9", 476.840, 127.580],
  ["M9", 466.840, 167.580],
  ["M9", 466.840, 172.580],
  ["M9", 466.840, 177.580],
  ["M9", 471.840, 167.580],
  ["M9", 471.840, 172.580],
  ["M9", 471.840, 177.580],
  ["M9", 476.840, 167.580],
  ["M9", 476.840, 172.580],
  ["M9", 476.840, 177.580],
  ["M9", 466.840, 217.580],
  ["M9", 466.840, 222.580],
  ["M9", 466.840, 227.580],
  ["M9", 471.840, 217.580],
  ["M9", 471.840, 222.580],
  ["M9", 471.840, 227.580],
  ["M9", 476.840, 217.580],
  ["M9", 476.840, 222.580],
  ["M9", 476.840, 227.580],
  ["M9", 516.840, 17.580],
  ["M9", 516.840, 22.580],
  ["M9", 516.840, 27.580],
  ["M9", 521.840, 17.580],
  ["M9", 521.840, 22.580],
  ["M9", 521.840, 27.580],
  ["M9", 526.840, 17.580],
  ["M9", 526.840, 22.580],
  ["M9", 526.840, 27.580],
  ["M9", 516.840, 67.580],
  ["M9", 516.840, 72.580],
  ["M9", 516.840, 77.580],
  ["M9", 521.840, 67.580],
  ["M9", 521.840, 72.580],
  ["M9", 521.840, 77.580],
  ["M9", 526.840, 67.580],
  ["M9", 526.840, 72.580],
  ["M9", 526.840, 77.580],
  ["M9", 516.840, 117.580],
  ["M9", 516.840, 122.580],
  ["M9", 516.840, 127.580],
  ["M9", 521.840, 117.580],
  ["M9", 521.840, 122.580],
  ["M9", 521.840, 127.580],
  ["M9", 526.840, 117.580],
  ["M9", 526.840, 122.580],
  ["M9", 526.840, 127.580],
  ["M9", 516.840, 167.580],
  ["M9", 516.840, 172.580],
  ["M9", 516.840, 177.580],
  ["M9", 521.840, 167.580],
  ["M9", 521.840, 172.580],
  ["M9", 521.840, 177.580],
  ["M9", 526.840, 167.580],
  ["M9", 526.840, 172.580],
  ["M9", 526.840, 177.580],
  ["M9", 516.840, 217.580],
  ["M9", 516.840, 222.580],
  ["M9", 516.840, 227.580],
  ["M9", 521.840, 217.580],
  ["M9", 521.840, 222.580],
  ["M9", 521.840, 227.580],
  ["M9", 526.840, 217.580],
  ["M9", 526.840, 222.580],
  ["M9", 526.840, 227.580],
  ["M9", 566.840, 17.580],
  ["M9", 566.840, 22.580],
  ["M9", 566.840, 27.580],
  ["M9", 571.840, 17.580],
  ["M9", 571.840, 22.580],
  ["M9", 571.840, 27.580],
  ["M9", 576.840, 17.580],
  ["M9", 576.840, 22.580],
  ["M9", 576.840, 27.580],
  ["M9", 566.840, 67.580],
  ["M9", 566.840, 72.580],
  ["M9", 566.840, 77.580],
  ["M9", 571.840, 67.580],
  ["M9", 571.840, 72.580],
  ["M9", 571.840, 77.580],
  ["M9", 576.840, 67.580],
  ["M9", 576.840, 72.580],
  ["M9", 576.840, 77.580],
  ["M9", 566.840, 117.580],
  ["M9", 566.840, 122.580],
  ["M9", 566.840, 127.580],
  ["M9", 571.840, 117.580],
  ["M9", 571.840, 122.580],
  ["M9", 571.840, 127.580],
  ["M9", 576.840, 117.580],
  ["M9", 576.840, 122.580],
  ["M9", 576.840, 127.580],
  ["M9", 566.840, 167.580],
  ["M9", 566.840, 172.580],
  ["M9", 566.840, 177.580],
  ["M9", 571.840, 167.580],
  ["M9", 571.840, 172.580],
  ["M9", 571.840, 177.580],
  ["M9", 576.840, 167.580],
  ["M9", 576.840, 172.580],
  ["M9", 576.840, 177.580],
  ["M9", 566.840, 217.580],
  ["M9", 566.840, 222.580],
  ["M9", 566.840, 227.580],
  ["M9", 571.840, 217.580],
  ["M9", 571.840, 222.580],
  ["M9", 571.840, 227.580],
  ["M9", 576.840, 217.580],
  ["M9", 576.840, 222.580],
  ["M9", 576.840, 227.580],
  ["M9", 616.840, 17.580],
  ["M9", 616.840, 22.580],
  ["M9", 616.840, 27.580],
  ["M9", 621.840, 17.580],
  ["M9", 621.840, 22.580],
  ["M9", 621.840, 27.580],
  ["M9", 626.840, 17.580],
  ["M9", 626.840, 22.580],
  ["M9", 626.840, 27.580],
  ["M9", 616.840, 67.580],
  ["M9", 616.840, 72.580],
  ["M9", 616.840, 77.580],
  ["M9", 621.840, 67.580],
  ["M9", 621.840, 72.580],
  ["M9", 621.840, 77.580],
  ["M9", 626.840, 67.580],
  ["M9", 626.840, 72.580],
  ["M9", 626.840, 77.580],
  ["M9", 616.840, 117.580],
  ["M9", 616.840, 122.580],
  ["M9", 616.840, 127.580],
  ["M9", 621.840, 117.580],
  ["M9", 621.840, 122.580],
  ["M9", 621.840, 127.580],
  ["M9", 626.840, 117.580],
  ["M9", 626.840, 122.580],
  ["M9", 626.840, 127.580],
  ["M9", 616.840, 167.580],
  ["M9", 616.840, 172.580],
  ["M9", 616.840, 177.580],
  ["M9", 621.840, 167.580],
  ["M9", 621.840, 172.580],
  ["M9", 621.840, 177.580],
  ["M9", 626.840, 167.580],
  ["M9", 626.840, 172.580],
  ["M9", 626.840, 177.580],
  ["M9", 616.840, 217.580],
  ["M9", 616.840, 222.580],
  ["M9", 616.840, 227.580],
  ["M9", 621.840, 217.580],
  ["M9", 621.840, 222.580],
  ["M9", 621.840, 227.580],
  ["M9", 626.840, 217.580],
  ["M9", 626.840, 222.580],
  ["M9", 626.840, 227.580],
]
sources.VSS = [
  ["M9", 41.840, 42.580],
  ["M9", 41.840, 47.580],
  ["M9", 41.840, 52.580],
  ["M9", 46.840, 42.580],
  ["M9", 46.840, 47.580],
  ["M9", 46.840, 52.580],
  ["M9", 51.840, 42.580],
  ["M9", 51.840, 47.580],
  ["M9", 51.840, 52.580],
  ["M9", 41.840, 92.580],
  ["M9", 41.840, 97.580],
  ["M9", 41.840, 102.580],
  ["M9", 46.840, 92.580],
  ["M9", 46.840, 97.580],
  ["M9", 46.840, 102.580],
  ["M9", 51.840, 92.580],
  ["M9", 51.840, 97.580],
  ["M9", 51.840, 102.580],
  ["M9", 41.840, 142.580],
  ["M9", 41.840, 147.580],
  ["M9", 41.840, 152.580],
  ["M9", 46.840, 142.580],
  ["M9", 46.840, 147.580],
  ["M9", 46.840, 152.580],
  ["M9", 51.840, 142.580],
  ["M9", 51.840, 147.580],
  ["M9", 51.840, 152.580],
  ["M9", 41.840, 192.580],
  ["M9", 41.840, 197.580],
  ["M9", 41.840, 202.580],
  ["M9", 46.840, 192.580],
  ["M9", 46.840, 197.580],
  ["M9", 46.840, 202.580],
  ["M9", 51.840, 192.580],
  ["M9", 51.840, 197.580],
  ["M9", 51.840, 202.580],
  ["M9", 91.840, 42.580],
  ["M9", 91.840, 47.580],
  ["M9", 91.840, 52.580],
  ["M9", 96.840, 42.580],
  ["M9", 96.840, 47.580],
  ["M9", 96.840, 52.580],
  ["M9", 101.840, 42.580],
  ["M9", 101.840, 47.580],
  ["M9", 101.840, 52.580],
  ["M9", 91.840, 92.580],
  ["M9", 91.840, 97.580],
  ["M9", 91.840, 102.580],
  ["M9", 96.840, 92.580],
  ["M9", 96.840, 97.580],
  ["M9", 96.840, 102.580],
  ["M9", 101.840, 92.580],
  ["M9", 101.840, 97.580],
  ["M9", 101.840, 102.580],
  ["M9", 91.840, 142.580],
  ["M9", 91.840, 147.580],
  ["M9", 91.840, 152.580],
  ["M9", 96.840, 142.580],
  ["M9", 96.840, 147.580],
  ["M9", 96.840, 152.580],
  ["M9", 101.840, 142.580],
  ["M9", 101.840, 147.580],
  ["M9", 101.840, 152.580],
  ["M9", 91.840, 192.580],
  ["M9", 91.840, 197.580],
  ["M9", 91.840, 202.580],
  ["M9", 96.840, 192.580],
  ["M9", 96.840, 197.580],
  ["M9", 96.840, 202.580],
  ["M9", 101.840, 192.580],
  ["M9", 101.840, 197.580],
  ["M9", 101.840, 202.580],
  ["M9", 141.840, 42.580],
  ["M9", 141.840, 47.580],
  ["M9", 141.840, 52.580],
  ["M9", 146.840, 42.580],
  ["M9", 146.840, 47.580],
  ["M9", 146.840, 52.580],
  ["M9", 151.840, 42.580],
  ["M9", 151.840, 47.580],
  ["M9", 151.840, 52.580],
  ["M9", 141.840, 92.580],
  ["M9", 141.840, 97.580],
  ["M9", 141.840, 102.580],
  ["M9", 146.840, 92.580],
  ["M9", 146.840, 97.580],
  ["M9", 146.840, 102.580],
  ["M9", 151.840, 92.580],
  ["M9", 151.840, 97.580],
  ["M9", 151.840, 102.580],
  ["M9", 141.840, 142.580],
  ["M9", 141.840, 147.580],
  ["M9", 141.840, 152.580],
  ["M9", 146.840, 142.580],
  ["M9", 146.840, 147.580],
  ["M9", 146.840, 152.580],
  ["M9", 151.840, 142.580],
  ["M9", 151.840, 147.580],
  ["M9", 151.840, 152.580],
  ["M9", 141.840, 192.580],
  ["M9", 141.840, 197.580],
  ["M9", 141.840, 202.580],
  ["M9", 146.840, 192.580],
  ["M9", 146.840, 197.580],
  ["M9", 146.840, 202.580],
  ["M9", 151.840, 192.580],
  ["M9", 151.840, 197.580],
  ["M9", 151.840, 202.580],
  ["M9", 191.840, 42.580],
  ["M9", 191.840, 47.580],
  ["M9", 191.840, 52.580],
  ["M9", 196.840, 42.580],
  ["M9", 196.840, 47.580],
  ["M9", 196.840, 52.580],
  ["M9", 201.840, 42.580],
  ["M9", 201.840, 47.580],
  ["M9", 201.840, 52.580],
  ["M9", 191.840, 92.580],
  ["M9", 191.840, 97.580],
  ["M9", 191.840, 102.580],
  ["M9", 196.840, 92.580],
  ["M9", 196.840, 97.580],
  ["M9", 196.840, 102.580],
  ["M9", 201.840, 92.580],
  ["M9", 201.840, 97.580],
  ["M9", 201.840, 102.580],
  ["M9", 191.840, 142.580],
  ["M9", 191.840, 147.580],
  ["M9", 191.840, 152.580],
  ["M9", 196.840, 142.580],
  ["M9", 196.840, 147.580],
  ["M9", 196.840, 152.580],
  ["M9", 201.840, 142.580],
  ["M9", 201.840, 147.580],
  ["M9", 201.840, 152.580],
  ["M9", 191.840, 192.580],
  ["M9", 191.840, 197.580],
  ["M9", 191.840, 202.580],
  ["M9", 196.840, 192.580],
  ["M9", 196.840, 197.580],
  ["M9", 196.840, 202.580],
  ["M9", 201.840, 192.580],
  ["M9", 201.840, 197.580],
  ["M9", 201.840, 202.580],
  ["M9", 241.840, 42.580],
  ["M9", 241.840, 47.580],
  ["M9", 241.840, 52.580],
  ["M9", 246.840, 42.580],
  ["M9", 246.840, 47.580],
  ["M9", 246.840, 52.580],
  ["M9", 251.840, 42.580],
  ["M9", 251.840, 47.580],
  ["M9", 251.840, 52.580],
  ["M9", 241.840, 92.580],
  ["M9", 241.840, 97.580],
  ["M9", 241.840, 102.580],
  ["M9", 246.840, 92.580],
  ["M9", 246.840, 97.580],
  ["M9", 246.840, 102.580],
  ["M9", 251.840, 92.580],
  ["M9", 251.840, 97.580],
  ["M9", 251.840, 102.580],
  ["M9", 241.840, 142.580],
  ["M9", 241.840, 147.580],
  ["M9", 241.840, 152.580],
  ["M9", 246.840, 142.580],
  ["M9", 246.840, 147.580],
  ["M9", 246.840, 152.580],
  ["M9", 251.840, 142.580],
  ["M9", 251.840, 147.580],
  ["M9", 251.840, 152.580],
  ["M9", 241.840, 192.580],
  ["M9", 241.840, 197.580],
  ["M9", 241.840, 202.580],
  ["M9", 246.840, 192.580],
  ["M9", 246.840, 197.580],
  ["M9", 246.840, 202.580],
  ["M9", 251.840, 192.580],
  ["M9", 251.840, 197.580],
  ["M9", 251.840, 202.580],
  ["M9", 291.840, 42.580],
  ["M9", 291.840, 47.580],
  ["M9", 291.840, 52.580],
  ["M9", 296.840, 42.580],
  ["M9", 296.840, 47.580],
  ["M9", 296.840, 52.580],
  ["M9", 301.840, 42.580],
  ["M9", 301.840, 47.580],
  ["M9", 301.840, 52.580],
  ["M9", 291.840, 92.580],
  ["M9", 291.840, 97.580],
  ["M9", 291.840, 102.580],
  ["M9", 296.840, 92.580],
  ["M9", 296.840, 97.580],
  ["M9", 296.840, 102.580],
  ["M9", 301.840, 92.580],
  ["M9", 301.840, 97.580],
  ["M9", 301.840, 102.580],
  ["M9", 291.840, 142.580],
  ["M9", 291.840, 147.580],
  ["M9", 291.840, 152.580],
  ["M9", 296.840, 142.580],
  ["M9", 296.840, 147.580],
  ["M9", 296.840, 152.580],
  ["M9", 301.840, 142.580],
  ["M9", 301.840, 147.580],
  ["M9", 301.840, 152.580],
  ["M9", 291.840, 192.580],
  ["M9", 291.840, 197.580],
  ["M9", 291.840, 202.580],
  ["M9", 296.840, 192.580],
  ["M9", 296.840, 197.580],
  ["M9", 296.840, 202.580],
  ["M9", 301.840, 192.580],
  ["M9", 301.840, 197.580],
  ["M9", 301.840, 202.580],
  ["M9", 341.840, 42.580],
  ["M9", 341.840, 47.580],
  ["M9", 341.840, 52.580],
  ["M9", 346.840, 42.580],
  ["M9", 346.840, 47.580],
  ["M9", 346.840, 52.580],
  ["M9", 351.840, 42.580],
  ["M9", 351.840, 47.580],
  ["M9", 351.840, 52.580],
  ["M9", 341.840, 92.580],
  ["M9", 341.840, 97.580],
  ["M9", 341.840, 102.580],
  ["M9", 346.840, 92.580],
  ["M9", 346.840, 97.580],
  ["M9", 346.840, 102.580],
  ["M9", 351.840, 92.580],
  ["M9", 351.840, 97.580],
  ["M9", 351.840, 102.580],
  ["M9", 341.840, 142.580],
  ["M9", 341.840, 147.580],
  ["M9", 341.840, 152.580],
  ["M9", 346.840, 142.580],
  ["M9", 346.840, 147.580],
  ["M9", 346.840, 152.580],
  ["M9", 351.840, 142.580],
  ["M9", 351.840, 147.580],
  ["M9", 351.840, 152.580],
  ["M9", 341.840, 192.580],
  ["M9", 341.840, 197.580],
  ["M9", 341.840, 202.580],
  ["M9", 346.840, 192.580],
  ["M9", 346.840, 197.580],
  ["M9", 346.840, 202.580],
  ["M9", 351.840, 192.580],
  ["M9", 351.840, 197.580],
  ["M9", 351.840, 202.580],
  ["M9", 391.840, 42.580],
  ["M9", 391.840, 47.580],
  ["M9", 391.840, 52.580],
  ["M9", 396.840, 42.580],
  ["M9", 396.840, 47.580],
  ["M9", 396.840, 52.580],
  ["M9", 401.840, 42.580],
  ["M9", 401.840, 47.580],
  ["M9", 401.840, 52.580],
  ["M9", 391.840, 92.580],
  ["M9", 391.840, 97.580],
  ["M9", 391.840, 102.580],
  ["M9", 396.840, 92.580],
  ["M9", 396.840, 97.580],
  ["M9", 396.840, 102.580],
  ["M9", 401.840, 92.580],
  ["M9", 401.840, 97.580],
  ["M9", 401.840, 102.580],
  ["M9", 391.840, 142.580],
  ["M9", 391.840, 147.580],
  ["M9", 391.840, 152.580],
  ["M9", 396.840, 142.580],
  ["M9", 396.840, 147.580],
  ["M9", 396.840, 152.580],
  ["M9", 401.840, 142.580],
  ["M9", 401.840, 147.580],
  ["M9", 401.840, 152.580],
  ["M9", 391.840, 192.580],
  ["M9", 391.840, 197.580],
  ["M9", 391.840, 202.580],
  ["M9", 396.840, 192.580],
  ["M9", 396.840, 197.580],
  ["M9", 396.840, 202.580],
  ["M9", 401.840, 192.580],
  ["M9", 401.840, 197.580],
  ["M9", 401.840, 202.580],
  ["M9", 441.840, 42.580],
  ["M9", 441.840, 47.580],
  ["M9", 441.840, 52.580],
  ["M9", 446.840, 42.580],
  ["M9", 446.840, 47.580],
  ["M9", 446.840, 52.580],
  ["M9", 451.840, 42.580],
  ["M9", 451.840, 47.580],
  ["M9", 451.840, 52.580],
  ["M9", 441.840, 92.580],
  ["M9", 441.840, 97.580],
  ["M9", 441.840, 102.580],
  ["M9", 446.840, 92.580],
  ["M9", 446.840, 97.580],
  ["M9", 446.840, 102.580],
  ["M9", 451.840, 92.580],
  ["M9", 451.840, 97.580],
  ["M9", 451.840, 102.580],
  ["M9", 441.840, 142.580],
  ["M9", 441.840, 147.580],
  ["M9", 441.840, 152.580],
  ["M9", 446.840, 142.580],
  ["M9", 446.840, 147.580],
  ["M9", 446.840, 152.580],
  ["M9", 451.840, 142.580],
  ["M9", 451.840, 147.580],
  ["M9", 451.840, 152.580],
  ["M9", 441.840, 192.580],
  ["M9", 441.840, 197.580],
  ["M9", 441.840, 202.580],
  ["M9", 446.840, 192.580],
  ["M9", 446.840, 197.580],
  ["M9", 446.840, 202.580],
  ["M9", 451.840, 192.580],
  ["M9", 451.840, 197.580],
  ["M9", 451.840, 202.580],
  ["M9", 491.840, 42.580],
  ["M9", 491.840, 47.580],
  ["M9", 491.840, 52.580],
  ["M9", 496.840, 42.580],
  ["M9", 496.840, 47.580],
  ["M9", 496.840, 52.580],
  ["M9", 501.840, 42.580],
  ["M9", 501.840, 47.580],
  ["M9", 501.840, 52.580],
  ["M9", 491.840, 92.580],
  ["M9", 491.840, 97.580],
  ["M9", 491.840, 102.580],
  ["M9", 496.840, 92.580],
  ["M9", 496.840, 97.580],
  ["M9", 496.840, 102.580],
  ["M9", 501.840, 92.580],
  ["M9", 501.840, 97.580],
  ["M9", 501.840, 102.580],
  ["M9", 491.840, 142.580],
  ["M9", 491.840, 147.580],
  ["M9", 491.840, 152.580],
  ["M9", 496.840, 142.580],
  ["M9", 496.840, 147.580],
  ["M9", 496.840, 152.580],
  ["M9", 501.840, 142.580],
  ["M9", 501.840, 147.580],
  ["M9", 501.840, 152.580],
  ["M9", 491.840, 192.580],
  ["M9", 491.840, 197.580],
  ["M9", 491.840, 202.580],
  ["M9", 496.840, 192.580],
  ["M9", 496.840, 197.580],
  ["M9", 496.840, 202.580],
  ["M9", 501.840, 192.580],
  ["M9", 501.840, 197.580],
  ["M9", 501.840, 202.580],
  ["M9", 541.840, 42.580],
  ["M9", 541.840, 47.580],
  ["M9", 541.840, 52.580],
  ["M9", 546.840, 42.580],
  ["M9", 546.840, 47.580],
  ["M9", 546.840, 52.580],
  ["M9", 551.840, 42.580],
  ["M9", 551.840, 47.580],
  ["M9", 551.840, 52.580],
  ["M9", 541.840, 92.580],
  ["M9", 541.840, 97.580],
  ["M9", 541.840, 102.580],
  ["M9", 546.840, 92.580],
  ["M9", 546.840, 97.580],
  ["M9", 546.840, 102.580],
  ["M9", 551.840, 92.580],
  ["M9", 551.840, 97.580],
  ["M9", 551.840, 102.580],
  ["M9", 541.840, 142.580],
  ["M9", 541.840, 147.580],
  ["M9", 541.840, 152.580],
  ["M9", 546.840, 142.580],
  ["M9", 546.840, 147.580],
  ["M9", 546.840, 152.580],
  ["M9", 551.840, 142.580],
  ["M9", 551.840, 147.580],
  ["M9", 551.840, 152.580],
  ["M9", 541.840, 192.580],
  ["M9", 541.840, 197.580],
  ["M9", 541.840, 202.580],
  ["M9", 546.840, 192.580],
  ["M9", 546.840, 197.580],
  ["M9", 546.840, 202.580],
  ["M9", 551.840, 192.580],
  ["M9", 551.840, 197.580],
  ["M9", 551.840, 202.580],
  ["M9", 591.840, 42.580],
  ["M9", 591.840, 47.580],
  ["M9", 591.840, 52.580],
  ["M9", 596.840, 42.580],
  ["M9", 596.840, 47.580],
  ["M9", 596.840, 52.580],
  ["M9", 601.840, 42.580],
  ["M9", 601.840, 47.580],
  ["M9", 601.840, 52.580],
  ["M9", 591.840, 92.580],
  ["M9", 591.840, 97.580],
  ["M9", 591.840, 102.580],
  ["M9", 596.840, 92.580],
  ["M9", 596.840, 97.580],
  ["M9", 596.840, 102.580],
  ["M9", 601.840, 92.580],
  ["M9", 601.840, 97.580],
  ["M9", 601.840, 102.580],
  ["M9", 591.840, 142.580],
  ["M9", 591.840, 147.580],
  ["M9", 591.840, 152.580],
  ["M9", 596.840, 142.580],
  ["M9", 596.840, 147.580],
  ["M9", 596.840, 152.580],
  ["M9", 601.840, 142.580],
  ["M9", 601.840, 147.580],
  ["M9", 601.840, 152.580],
  ["M9", 591.840, 192.580],
  ["M9", 591.840, 197.580],
  ["M9", 591.840, 202.580],
  ["M9", 596.840, 192.580],
  ["M9", 596.840, 197.580],
  ["M9", 596.840, 202.580],
  ["M9", 601.840, 192.580],
  ["M9", 601.840, 197.580],
  ["M9", 601.840, 202.580],
  ["M9", 641.840, 42.580],
  ["M9", 641.840, 47.580],
  ["M9", 641.840, 52.580],
  ["M9", 646.840, 42.580],
  ["M9", 646.840, 47.580],
  ["M9", 646.840, 52.580],
  ["M9", 651.840, 42.580],
  ["M9", 651.840, 47.580],
  ["M9", 651.840, 52.580],
  ["M9", 641.840, 92.580],
  ["M9", 641.840, 97.580],
  ["M9", 641.840, 102.580],
  ["M9", 646.840, 92.580],
  ["M9", 646.840, 97.580],
  ["M9", 646.840, 102.580],
  ["M9", 651.840, 92.580],
  ["M9", 651.840, 97.580],
  ["M9", 651.840, 102.580],
  ["M9", 641.840, 142.580],
  ["M9", 641.840, 147.580],
  ["M9", 641.840, 152.580],
  ["M9", 646.840, 142.580],
  ["M9", 646.840, 147.580],
  ["M9", 646.840, 152.580],
  ["M9", 651.840, 142.580],
  ["M9", 651.840, 147.580],
  ["M9", 651.840, 152.580],
  ["M9", 641.840, 192.580],
  ["M9", 641.840, 197.580],
  ["M9", 641.840, 202.580],
  ["M9", 646.840, 192.580],
  ["M9", 646.840, 197.580],
  ["M9", 646.840, 202.580],
  ["M9", 651.840, 192.580],
  ["M9", 651.840, 197.580],
  ["M9", 651.840, 202.580],
]
