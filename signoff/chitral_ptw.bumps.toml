# Bump feed points of the top, written by scripts/bumps.py from the top's DEF; do not edit
# Bumps on a 50 um array centred on the 542.592 x 285.120 um die, VDD and VSS alternating.
# Each bump feeds every M9 strap of its net within its 16 um round pad, at points 2 um apart.
[power]
sources.VDD = [
    ["M9", 16.500, 13.560],
    ["M9", 16.500, 15.560],
    ["M9", 16.500, 17.560],
    ["M9", 16.500, 19.560],
    ["M9", 16.500, 21.560],
    ["M9", 22.500, 11.560],
    ["M9", 22.500, 13.560],
    ["M9", 22.500, 15.560],
    ["M9", 22.500, 17.560],
    ["M9", 22.500, 19.560],
    ["M9", 22.500, 21.560],
    ["M9", 22.500, 23.560],
    ["M9", 118.500, 11.560],
    ["M9", 118.500, 13.560],
    ["M9", 118.500, 15.560],
    ["M9", 118.500, 17.560],
    ["M9", 118.500, 19.560],
    ["M9", 118.500, 21.560],
    ["M9", 118.500, 23.560],
    ["M9", 124.500, 12.560],
    ["M9", 124.500, 14.560],
    ["M9", 124.500, 16.560],
    ["M9", 124.500, 18.560],
    ["M9", 124.500, 20.560],
    ["M9", 124.500, 22.560],
    ["M9", 214.500, 17.560],
    ["M9", 220.500, 11.560],
    ["M9", 220.500, 13.560],
    ["M9", 220.500, 15.560],
    ["M9", 220.500, 17.560],
    ["M9", 220.500, 19.560],
    ["M9", 220.500, 21.560],
    ["M9", 220.500, 23.560],
    ["M9", 226.500, 13.560],
    ["M9", 226.500, 15.560],
    ["M9", 226.500, 17.560],
    ["M9", 226.500, 19.560],
    ["M9", 226.500, 21.560],
    ["M9", 316.500, 13.560],
    ["M9", 316.500, 15.560],
    ["M9", 316.500, 17.560],
    ["M9", 316.500, 19.560],
    ["M9", 316.500, 21.560],
    ["M9", 322.500, 11.560],
    ["M9", 322.500, 13.560],
    ["M9", 322.500, 15.560],
    ["M9", 322.500, 17.560],
    ["M9", 322.500, 19.560],
    ["M9", 322.500, 21.560],
    ["M9", 322.500, 23.560],
    ["M9", 418.500, 11.560],
    ["M9", 418.500, 13.560],
    ["M9", 418.500, 15.560],
    ["M9", 418.500, 17.560],
    ["M9", 418.500, 19.560],
    ["M9", 418.500, 21.560],
    ["M9", 418.500, 23.560],
    ["M9", 424.500, 12.560],
    ["M9", 424.500, 14.560],
    ["M9", 424.500, 16.560],
    ["M9", 424.500, 18.560],
    ["M9", 424.500, 20.560],
    ["M9", 424.500, 22.560],
    ["M9", 514.500, 17.560],
    ["M9", 520.500, 11.560],
    ["M9", 520.500, 13.560],
    ["M9", 520.500, 15.560],
    ["M9", 520.500, 17.560],
    ["M9", 520.500, 19.560],
    ["M9", 520.500, 21.560],
    ["M9", 520.500, 23.560],
    ["M9", 526.500, 13.560],
    ["M9", 526.500, 15.560],
    ["M9", 526.500, 17.560],
    ["M9", 526.500, 19.560],
    ["M9", 526.500, 21.560],
    ["M9", 64.500, 67.560],
    ["M9", 70.500, 61.560],
    ["M9", 70.500, 63.560],
    ["M9", 70.500, 65.560],
    ["M9", 70.500, 67.560],
    ["M9", 70.500, 69.560],
    ["M9", 70.500, 71.560],
    ["M9", 70.500, 73.560],
    ["M9", 76.500, 63.560],
    ["M9", 76.500, 65.560],
    ["M9", 76.500, 67.560],
    ["M9", 76.500, 69.560],
    ["M9", 76.500, 71.560],
    ["M9", 166.500, 63.560],
    ["M9", 166.500, 65.560],
    ["M9", 166.500, 67.560],
    ["M9", 166.500, 69.560],
    ["M9", 166.500, 71.560],
    ["M9", 172.500, 61.560],
    ["M9", 172.500, 63.560],
    ["M9", 172.500, 65.560],
    ["M9", 172.500, 67.560],
    ["M9", 172.500, 69.560],
    ["M9", 172.500, 71.560],
    ["M9", 172.500, 73.560],
    ["M9", 268.500, 61.560],
    ["M9", 268.500, 63.560],
    ["M9", 268.500, 65.560],
    ["M9", 268.500, 67.560],
    ["M9", 268.500, 69.560],
    ["M9", 268.500, 71.560],
    ["M9", 268.500, 73.560],
    ["M9", 274.500, 62.560],
    ["M9", 274.500, 64.560],
    ["M9", 274.500, 66.560],
    ["M9", 274.500, 68.560],
    ["M9", 274.500, 70.560],
    ["M9", 274.500, 72.560],
    ["M9", 364.500, 67.560],
    ["M9", 370.500, 61.560],
    ["M9", 370.500, 63.560],
    ["M9", 370.500, 65.560],
    ["M9", 370.500, 67.560],
    ["M9", 370.500, 69.560],
    ["M9", 370.500, 71.560],
    ["M9", 370.500, 73.560],
    ["M9", 376.500, 63.560],
    ["M9", 376.500, 65.560],
    ["M9", 376.500, 67.560],
    ["M9", 376.500, 69.560],
    ["M9", 376.500, 71.560],
    ["M9", 466.500, 63.560],
    ["M9", 466.500, 65.560],
    ["M9", 466.500, 67.560],
    ["M9", 466.500, 69.560],
    ["M9", 466.500, 71.560],
    ["M9", 472.500, 61.560],
    ["M9", 472.500, 63.560],
    ["M9", 472.500, 65.560],
    ["M9", 472.500, 67.560],
    ["M9", 472.500, 69.560],
    ["M9", 472.500, 71.560],
    ["M9", 472.500, 73.560],
    ["M9", 16.500, 113.560],
    ["M9", 16.500, 115.560],
    ["M9", 16.500, 117.560],
    ["M9", 16.500, 119.560],
    ["M9", 16.500, 121.560],
    ["M9", 22.500, 111.560],
    ["M9", 22.500, 113.560],
    ["M9", 22.500, 115.560],
    ["M9", 22.500, 117.560],
    ["M9", 22.500, 119.560],
    ["M9", 22.500, 121.560],
    ["M9", 22.500, 123.560],
    ["M9", 118.500, 111.560],
    ["M9", 118.500, 113.560],
    ["M9", 118.500, 115.560],
    ["M9", 118.500, 117.560],
    ["M9", 118.500, 119.560],
    ["M9", 118.500, 121.560],
    ["M9", 118.500, 123.560],
    ["M9", 124.500, 112.560],
    ["M9", 124.500, 114.560],
    ["M9", 124.500, 116.560],
    ["M9", 124.500, 118.560],
    ["M9", 124.500, 120.560],
    ["M9", 124.500, 122.560],
    ["M9", 214.500, 117.560],
    ["M9", 220.500, 111.560],
    ["M9", 220.500, 113.560],
    ["M9", 220.500, 115.560],
    ["M9", 220.500, 117.560],
    ["M9", 220.500, 119.560],
    ["M9", 220.500, 121.560],
    ["M9", 220.500, 123.560],
    ["M9", 226.500, 113.560],
    ["M9", 226.500, 115.560],
    ["M9", 226.500, 117.560],
    ["M9", 226.500, 119.560],
    ["M9", 226.500, 121.560],
    ["M9", 316.500, 113.560],
    ["M9", 316.500, 115.560],
    ["M9", 316.500, 117.560],
    ["M9", 316.500, 119.560],
    ["M9", 316.500, 121.560],
    ["M9", 322.500, 111.560],
    ["M9", 322.500, 113.560],
    ["M9", 322.500, 115.560],
    ["M9", 322.500, 117.560],
    ["M9", 322.500, 119.560],
    ["M9", 322.500, 121.560],
    ["M9", 322.500, 123.560],
    ["M9", 418.500, 111.560],
    ["M9", 418.500, 113.560],
    ["M9", 418.500, 115.560],
    ["M9", 418.500, 117.560],
    ["M9", 418.500, 119.560],
    ["M9", 418.500, 121.560],
    ["M9", 418.500, 123.560],
    ["M9", 424.500, 112.560],
    ["M9", 424.500, 114.560],
    ["M9", 424.500, 116.560],
    ["M9", 424.500, 118.560],
    ["M9", 424.500, 120.560],
    ["M9", 424.500, 122.560],
    ["M9", 514.500, 117.560],
    ["M9", 520.500, 111.560],
    ["M9", 520.500, 113.560],
    ["M9", 520.500, 115.560],
    ["M9", 520.500, 117.560],
    ["M9", 520.500, 119.560],
    ["M9", 520.500, 121.560],
    ["M9", 520.500, 123.560],
    ["M9", 526.500, 113.560],
    ["M9", 526.500, 115.560],
    ["M9", 526.500, 117.560],
    ["M9", 526.500, 119.560],
    ["M9", 526.500, 121.560],
    ["M9", 64.500, 167.560],
    ["M9", 70.500, 161.560],
    ["M9", 70.500, 163.560],
    ["M9", 70.500, 165.560],
    ["M9", 70.500, 167.560],
    ["M9", 70.500, 169.560],
    ["M9", 70.500, 171.560],
    ["M9", 70.500, 173.560],
    ["M9", 76.500, 163.560],
    ["M9", 76.500, 165.560],
    ["M9", 76.500, 167.560],
    ["M9", 76.500, 169.560],
    ["M9", 76.500, 171.560],
    ["M9", 166.500, 163.560],
    ["M9", 166.500, 165.560],
    ["M9", 166.500, 167.560],
    ["M9", 166.500, 169.560],
    ["M9", 166.500, 171.560],
    ["M9", 172.500, 161.560],
    ["M9", 172.500, 163.560],
    ["M9", 172.500, 165.560],
    ["M9", 172.500, 167.560],
    ["M9", 172.500, 169.560],
    ["M9", 172.500, 171.560],
    ["M9", 172.500, 173.560],
    ["M9", 268.500, 161.560],
    ["M9", 268.500, 163.560],
    ["M9", 268.500, 165.560],
    ["M9", 268.500, 167.560],
    ["M9", 268.500, 169.560],
    ["M9", 268.500, 171.560],
    ["M9", 268.500, 173.560],
    ["M9", 274.500, 162.560],
    ["M9", 274.500, 164.560],
    ["M9", 274.500, 166.560],
    ["M9", 274.500, 168.560],
    ["M9", 274.500, 170.560],
    ["M9", 274.500, 172.560],
    ["M9", 364.500, 167.560],
    ["M9", 370.500, 161.560],
    ["M9", 370.500, 163.560],
    ["M9", 370.500, 165.560],
    ["M9", 370.500, 167.560],
    ["M9", 370.500, 169.560],
    ["M9", 370.500, 171.560],
    ["M9", 370.500, 173.560],
    ["M9", 376.500, 163.560],
    ["M9", 376.500, 165.560],
    ["M9", 376.500, 167.560],
    ["M9", 376.500, 169.560],
    ["M9", 376.500, 171.560],
    ["M9", 466.500, 163.560],
    ["M9", 466.500, 165.560],
    ["M9", 466.500, 167.560],
    ["M9", 466.500, 169.560],
    ["M9", 466.500, 171.560],
    ["M9", 472.500, 161.560],
    ["M9", 472.500, 163.560],
    ["M9", 472.500, 165.560],
    ["M9", 472.500, 167.560],
    ["M9", 472.500, 169.560],
    ["M9", 472.500, 171.560],
    ["M9", 472.500, 173.560],
    ["M9", 16.500, 213.560],
    ["M9", 16.500, 215.560],
    ["M9", 16.500, 217.560],
    ["M9", 16.500, 219.560],
    ["M9", 16.500, 221.560],
    ["M9", 22.500, 211.560],
    ["M9", 22.500, 213.560],
    ["M9", 22.500, 215.560],
    ["M9", 22.500, 217.560],
    ["M9", 22.500, 219.560],
    ["M9", 22.500, 221.560],
    ["M9", 22.500, 223.560],
    ["M9", 118.500, 211.560],
    ["M9", 118.500, 213.560],
    ["M9", 118.500, 215.560],
    ["M9", 118.500, 217.560],
    ["M9", 118.500, 219.560],
    ["M9", 118.500, 221.560],
    ["M9", 118.500, 223.560],
    ["M9", 124.500, 212.560],
    ["M9", 124.500, 214.560],
    ["M9", 124.500, 216.560],
    ["M9", 124.500, 218.560],
    ["M9", 124.500, 220.560],
    ["M9", 124.500, 222.560],
    ["M9", 214.500, 217.560],
    ["M9", 220.500, 211.560],
    ["M9", 220.500, 213.560],
    ["M9", 220.500, 215.560],
    ["M9", 220.500, 217.560],
    ["M9", 220.500, 219.560],
    ["M9", 220.500, 221.560],
    ["M9", 220.500, 223.560],
    ["M9", 226.500, 213.560],
    ["M9", 226.500, 215.560],
    ["M9", 226.500, 217.560],
    ["M9", 226.500, 219.560],
    ["M9", 226.500, 221.560],
    ["M9", 316.500, 213.560],
    ["M9", 316.500, 215.560],
    ["M9", 316.500, 217.560],
    ["M9", 316.500, 219.560],
    ["M9", 316.500, 221.560],
    ["M9", 322.500, 211.560],
    ["M9", 322.500, 213.560],
    ["M9", 322.500, 215.560],
    ["M9", 322.500, 217.560],
    ["M9", 322.500, 219.560],
    ["M9", 322.500, 221.560],
    ["M9", 322.500, 223.560],
    ["M9", 418.500, 211.560],
    ["M9", 418.500, 213.560],
    ["M9", 418.500, 215.560],
    ["M9", 418.500, 217.560],
    ["M9", 418.500, 219.560],
    ["M9", 418.500, 221.560],
    ["M9", 418.500, 223.560],
    ["M9", 424.500, 212.560],
    ["M9", 424.500, 214.560],
    ["M9", 424.500, 216.560],
    ["M9", 424.500, 218.560],
    ["M9", 424.500, 220.560],
    ["M9", 424.500, 222.560],
    ["M9", 514.500, 217.560],
    ["M9", 520.500, 211.560],
    ["M9", 520.500, 213.560],
    ["M9", 520.500, 215.560],
    ["M9", 520.500, 217.560],
    ["M9", 520.500, 219.560],
    ["M9", 520.500, 221.560],
    ["M9", 520.500, 223.560],
    ["M9", 526.500, 213.560],
    ["M9", 526.500, 215.560],
    ["M9", 526.500, 217.560],
    ["M9", 526.500, 219.560],
    ["M9", 526.500, 221.560],
    ["M9", 64.500, 267.560],
    ["M9", 70.500, 261.560],
    ["M9", 70.500, 263.560],
    ["M9", 70.500, 265.560],
    ["M9", 70.500, 267.560],
    ["M9", 70.500, 269.560],
    ["M9", 70.500, 271.560],
    ["M9", 70.500, 273.560],
    ["M9", 76.500, 263.560],
    ["M9", 76.500, 265.560],
    ["M9", 76.500, 267.560],
    ["M9", 76.500, 269.560],
    ["M9", 76.500, 271.560],
    ["M9", 166.500, 263.560],
    ["M9", 166.500, 265.560],
    ["M9", 166.500, 267.560],
    ["M9", 166.500, 269.560],
    ["M9", 166.500, 271.560],
    ["M9", 172.500, 261.560],
    ["M9", 172.500, 263.560],
    ["M9", 172.500, 265.560],
    ["M9", 172.500, 267.560],
    ["M9", 172.500, 269.560],
    ["M9", 172.500, 271.560],
    ["M9", 172.500, 273.560],
    ["M9", 268.500, 261.560],
    ["M9", 268.500, 263.560],
    ["M9", 268.500, 265.560],
    ["M9", 268.500, 267.560],
    ["M9", 268.500, 269.560],
    ["M9", 268.500, 271.560],
    ["M9", 268.500, 273.560],
    ["M9", 274.500, 262.560],
    ["M9", 274.500, 264.560],
    ["M9", 274.500, 266.560],
    ["M9", 274.500, 268.560],
    ["M9", 274.500, 270.560],
    ["M9", 274.500, 272.560],
    ["M9", 364.500, 267.560],
    ["M9", 370.500, 261.560],
    ["M9", 370.500, 263.560],
    ["M9", 370.500, 265.560],
    ["M9", 370.500, 267.560],
    ["M9", 370.500, 269.560],
    ["M9", 370.500, 271.560],
    ["M9", 370.500, 273.560],
    ["M9", 376.500, 263.560],
    ["M9", 376.500, 265.560],
    ["M9", 376.500, 267.560],
    ["M9", 376.500, 269.560],
    ["M9", 376.500, 271.560],
    ["M9", 466.500, 263.560],
    ["M9", 466.500, 265.560],
    ["M9", 466.500, 267.560],
    ["M9", 466.500, 269.560],
    ["M9", 466.500, 271.560],
    ["M9", 472.500, 261.560],
    ["M9", 472.500, 263.560],
    ["M9", 472.500, 265.560],
    ["M9", 472.500, 267.560],
    ["M9", 472.500, 269.560],
    ["M9", 472.500, 271.560],
    ["M9", 472.500, 273.560],
]
sources.VSS = [
    ["M9", 67.500, 12.560],
    ["M9", 67.500, 14.560],
    ["M9", 67.500, 16.560],
    ["M9", 67.500, 18.560],
    ["M9", 67.500, 20.560],
    ["M9", 67.500, 22.560],
    ["M9", 73.500, 11.560],
    ["M9", 73.500, 13.560],
    ["M9", 73.500, 15.560],
    ["M9", 73.500, 17.560],
    ["M9", 73.500, 19.560],
    ["M9", 73.500, 21.560],
    ["M9", 73.500, 23.560],
    ["M9", 169.500, 11.560],
    ["M9", 169.500, 13.560],
    ["M9", 169.500, 15.560],
    ["M9", 169.500, 17.560],
    ["M9", 169.500, 19.560],
    ["M9", 169.500, 21.560],
    ["M9", 169.500, 23.560],
    ["M9", 175.500, 12.560],
    ["M9", 175.500, 14.560],
    ["M9", 175.500, 16.560],
    ["M9", 175.500, 18.560],
    ["M9", 175.500, 20.560],
    ["M9", 175.500, 22.560],
    ["M9", 265.500, 14.560],
    ["M9", 265.500, 16.560],
    ["M9", 265.500, 18.560],
    ["M9", 265.500, 20.560],
    ["M9", 271.500, 11.560],
    ["M9", 271.500, 13.560],
    ["M9", 271.500, 15.560],
    ["M9", 271.500, 17.560],
    ["M9", 271.500, 19.560],
    ["M9", 271.500, 21.560],
    ["M9", 271.500, 23.560],
    ["M9", 277.500, 15.560],
    ["M9", 277.500, 17.560],
    ["M9", 277.500, 19.560],
    ["M9", 367.500, 12.560],
    ["M9", 367.500, 14.560],
    ["M9", 367.500, 16.560],
    ["M9", 367.500, 18.560],
    ["M9", 367.500, 20.560],
    ["M9", 367.500, 22.560],
    ["M9", 373.500, 11.560],
    ["M9", 373.500, 13.560],
    ["M9", 373.500, 15.560],
    ["M9", 373.500, 17.560],
    ["M9", 373.500, 19.560],
    ["M9", 373.500, 21.560],
    ["M9", 373.500, 23.560],
    ["M9", 469.500, 11.560],
    ["M9", 469.500, 13.560],
    ["M9", 469.500, 15.560],
    ["M9", 469.500, 17.560],
    ["M9", 469.500, 19.560],
    ["M9", 469.500, 21.560],
    ["M9", 469.500, 23.560],
    ["M9", 475.500, 12.560],
    ["M9", 475.500, 14.560],
    ["M9", 475.500, 16.560],
    ["M9", 475.500, 18.560],
    ["M9", 475.500, 20.560],
    ["M9", 475.500, 22.560],
    ["M9", 19.500, 61.560],
    ["M9", 19.500, 63.560],
    ["M9", 19.500, 65.560],
    ["M9", 19.500, 67.560],
    ["M9", 19.500, 69.560],
    ["M9", 19.500, 71.560],
    ["M9", 19.500, 73.560],
    ["M9", 25.500, 62.560],
    ["M9", 25.500, 64.560],
    ["M9", 25.500, 66.560],
    ["M9", 25.500, 68.560],
    ["M9", 25.500, 70.560],
    ["M9", 25.500, 72.560],
    ["M9", 115.500, 64.560],
    ["M9", 115.500, 66.560],
    ["M9", 115.500, 68.560],
    ["M9", 115.500, 70.560],
    ["M9", 121.500, 61.560],
    ["M9", 121.500, 63.560],
    ["M9", 121.500, 65.560],
    ["M9", 121.500, 67.560],
    ["M9", 121.500, 69.560],
    ["M9", 121.500, 71.560],
    ["M9", 121.500, 73.560],
    ["M9", 127.500, 65.560],
    ["M9", 127.500, 67.560],
    ["M9", 127.500, 69.560],
    ["M9", 217.500, 62.560],
    ["M9", 217.500, 64.560],
    ["M9", 217.500, 66.560],
    ["M9", 217.500, 68.560],
    ["M9", 217.500, 70.560],
    ["M9", 217.500, 72.560],
    ["M9", 223.500, 61.560],
    ["M9", 223.500, 63.560],
    ["M9", 223.500, 65.560],
    ["M9", 223.500, 67.560],
    ["M9", 223.500, 69.560],
    ["M9", 223.500, 71.560],
    ["M9", 223.500, 73.560],
    ["M9", 319.500, 61.560],
    ["M9", 319.500, 63.560],
    ["M9", 319.500, 65.560],
    ["M9", 319.500, 67.560],
    ["M9", 319.500, 69.560],
    ["M9", 319.500, 71.560],
    ["M9", 319.500, 73.560],
    ["M9", 325.500, 62.560],
    ["M9", 325.500, 64.560],
    ["M9", 325.500, 66.560],
    ["M9", 325.500, 68.560],
    ["M9", 325.500, 70.560],
    ["M9", 325.500, 72.560],
    ["M9", 415.500, 64.560],
    ["M9", 415.500, 66.560],
    ["M9", 415.500, 68.560],
    ["M9", 415.500, 70.560],
    ["M9", 421.500, 61.560],
    ["M9", 421.500, 63.560],
    ["M9", 421.500, 65.560],
    ["M9", 421.500, 67.560],
    ["M9", 421.500, 69.560],
    ["M9", 421.500, 71.560],
    ["M9", 421.500, 73.560],
    ["M9", 427.500, 65.560],
    ["M9", 427.500, 67.560],
    ["M9", 427.500, 69.560],
    ["M9", 517.500, 62.560],
    ["M9", 517.500, 64.560],
    ["M9", 517.500, 66.560],
    ["M9", 517.500, 68.560],
    ["M9", 517.500, 70.560],
    ["M9", 517.500, 72.560],
    ["M9", 523.500, 61.560],
    ["M9", 523.500, 63.560],
    ["M9", 523.500, 65.560],
    ["M9", 523.500, 67.560],
    ["M9", 523.500, 69.560],
    ["M9", 523.500, 71.560],
    ["M9", 523.500, 73.560],
    ["M9", 67.500, 112.560],
    ["M9", 67.500, 114.560],
    ["M9", 67.500, 116.560],
    ["M9", 67.500, 118.560],
    ["M9", 67.500, 120.560],
    ["M9", 67.500, 122.560],
    ["M9", 73.500, 111.560],
    ["M9", 73.500, 113.560],
    ["M9", 73.500, 115.560],
    ["M9", 73.500, 117.560],
    ["M9", 73.500, 119.560],
    ["M9", 73.500, 121.560],
    ["M9", 73.500, 123.560],
    ["M9", 169.500, 111.560],
    ["M9", 169.500, 113.560],
    ["M9", 169.500, 115.560],
    ["M9", 169.500, 117.560],
    ["M9", 169.500, 119.560],
    ["M9", 169.500, 121.560],
    ["M9", 169.500, 123.560],
    ["M9", 175.500, 112.560],
    ["M9", 175.500, 114.560],
    ["M9", 175.500, 116.560],
    ["M9", 175.500, 118.560],
    ["M9", 175.500, 120.560],
    ["M9", 175.500, 122.560],
    ["M9", 265.500, 114.560],
    ["M9", 265.500, 116.560],
    ["M9", 265.500, 118.560],
    ["M9", 265.500, 120.560],
    ["M9", 271.500, 111.560],
    ["M9", 271.500, 113.560],
    ["M9", 271.500, 115.560],
    ["M9", 271.500, 117.560],
    ["M9", 271.500, 119.560],
    ["M9", 271.500, 121.560],
    ["M9", 271.500, 123.560],
    ["M9", 277.500, 115.560],
    ["M9", 277.500, 117.560],
    ["M9", 277.500, 119.560],
    ["M9", 367.500, 112.560],
    ["M9", 367.500, 114.560],
    ["M9", 367.500, 116.560],
    ["M9", 367.500, 118.560],
    ["M9", 367.500, 120.560],
    ["M9", 367.500, 122.560],
    ["M9", 373.500, 111.560],
    ["M9", 373.500, 113.560],
    ["M9", 373.500, 115.560],
    ["M9", 373.500, 117.560],
    ["M9", 373.500, 119.560],
    ["M9", 373.500, 121.560],
    ["M9", 373.500, 123.560],
    ["M9", 469.500, 111.560],
    ["M9", 469.500, 113.560],
    ["M9", 469.500, 115.560],
    ["M9", 469.500, 117.560],
    ["M9", 469.500, 119.560],
    ["M9", 469.500, 121.560],
    ["M9", 469.500, 123.560],
    ["M9", 475.500, 112.560],
    ["M9", 475.500, 114.560],
    ["M9", 475.500, 116.560],
    ["M9", 475.500, 118.560],
    ["M9", 475.500, 120.560],
    ["M9", 475.500, 122.560],
    ["M9", 19.500, 161.560],
    ["M9", 19.500, 163.560],
    ["M9", 19.500, 165.560],
    ["M9", 19.500, 167.560],
    ["M9", 19.500, 169.560],
    ["M9", 19.500, 171.560],
    ["M9", 19.500, 173.560],
    ["M9", 25.500, 162.560],
    ["M9", 25.500, 164.560],
    ["M9", 25.500, 166.560],
    ["M9", 25.500, 168.560],
    ["M9", 25.500, 170.560],
    ["M9", 25.500, 172.560],
    ["M9", 115.500, 164.560],
    ["M9", 115.500, 166.560],
    ["M9", 115.500, 168.560],
    ["M9", 115.500, 170.560],
    ["M9", 121.500, 161.560],
    ["M9", 121.500, 163.560],
    ["M9", 121.500, 165.560],
    ["M9", 121.500, 167.560],
    ["M9", 121.500, 169.560],
    ["M9", 121.500, 171.560],
    ["M9", 121.500, 173.560],
    ["M9", 127.500, 165.560],
    ["M9", 127.500, 167.560],
    ["M9", 127.500, 169.560],
    ["M9", 217.500, 162.560],
    ["M9", 217.500, 164.560],
    ["M9", 217.500, 166.560],
    ["M9", 217.500, 168.560],
    ["M9", 217.500, 170.560],
    ["M9", 217.500, 172.560],
    ["M9", 223.500, 161.560],
    ["M9", 223.500, 163.560],
    ["M9", 223.500, 165.560],
    ["M9", 223.500, 167.560],
    ["M9", 223.500, 169.560],
    ["M9", 223.500, 171.560],
    ["M9", 223.500, 173.560],
    ["M9", 319.500, 161.560],
    ["M9", 319.500, 163.560],
    ["M9", 319.500, 165.560],
    ["M9", 319.500, 167.560],
    ["M9", 319.500, 169.560],
    ["M9", 319.500, 171.560],
    ["M9", 319.500, 173.560],
    ["M9", 325.500, 162.560],
    ["M9", 325.500, 164.560],
    ["M9", 325.500, 166.560],
    ["M9", 325.500, 168.560],
    ["M9", 325.500, 170.560],
    ["M9", 325.500, 172.560],
    ["M9", 415.500, 164.560],
    ["M9", 415.500, 166.560],
    ["M9", 415.500, 168.560],
    ["M9", 415.500, 170.560],
    ["M9", 421.500, 161.560],
    ["M9", 421.500, 163.560],
    ["M9", 421.500, 165.560],
    ["M9", 421.500, 167.560],
    ["M9", 421.500, 169.560],
    ["M9", 421.500, 171.560],
    ["M9", 421.500, 173.560],
    ["M9", 427.500, 165.560],
    ["M9", 427.500, 167.560],
    ["M9", 427.500, 169.560],
    ["M9", 517.500, 162.560],
    ["M9", 517.500, 164.560],
    ["M9", 517.500, 166.560],
    ["M9", 517.500, 168.560],
    ["M9", 517.500, 170.560],
    ["M9", 517.500, 172.560],
    ["M9", 523.500, 161.560],
    ["M9", 523.500, 163.560],
    ["M9", 523.500, 165.560],
    ["M9", 523.500, 167.560],
    ["M9", 523.500, 169.560],
    ["M9", 523.500, 171.560],
    ["M9", 523.500, 173.560],
    ["M9", 67.500, 212.560],
    ["M9", 67.500, 214.560],
    ["M9", 67.500, 216.560],
    ["M9", 67.500, 218.560],
    ["M9", 67.500, 220.560],
    ["M9", 67.500, 222.560],
    ["M9", 73.500, 211.560],
    ["M9", 73.500, 213.560],
    ["M9", 73.500, 215.560],
    ["M9", 73.500, 217.560],
    ["M9", 73.500, 219.560],
    ["M9", 73.500, 221.560],
    ["M9", 73.500, 223.560],
    ["M9", 169.500, 211.560],
    ["M9", 169.500, 213.560],
    ["M9", 169.500, 215.560],
    ["M9", 169.500, 217.560],
    ["M9", 169.500, 219.560],
    ["M9", 169.500, 221.560],
    ["M9", 169.500, 223.560],
    ["M9", 175.500, 212.560],
    ["M9", 175.500, 214.560],
    ["M9", 175.500, 216.560],
    ["M9", 175.500, 218.560],
    ["M9", 175.500, 220.560],
    ["M9", 175.500, 222.560],
    ["M9", 265.500, 214.560],
    ["M9", 265.500, 216.560],
    ["M9", 265.500, 218.560],
    ["M9", 265.500, 220.560],
    ["M9", 271.500, 211.560],
    ["M9", 271.500, 213.560],
    ["M9", 271.500, 215.560],
    ["M9", 271.500, 217.560],
    ["M9", 271.500, 219.560],
    ["M9", 271.500, 221.560],
    ["M9", 271.500, 223.560],
    ["M9", 277.500, 215.560],
    ["M9", 277.500, 217.560],
    ["M9", 277.500, 219.560],
    ["M9", 367.500, 212.560],
    ["M9", 367.500, 214.560],
    ["M9", 367.500, 216.560],
    ["M9", 367.500, 218.560],
    ["M9", 367.500, 220.560],
    ["M9", 367.500, 222.560],
    ["M9", 373.500, 211.560],
    ["M9", 373.500, 213.560],
    ["M9", 373.500, 215.560],
    ["M9", 373.500, 217.560],
    ["M9", 373.500, 219.560],
    ["M9", 373.500, 221.560],
    ["M9", 373.500, 223.560],
    ["M9", 469.500, 211.560],
    ["M9", 469.500, 213.560],
    ["M9", 469.500, 215.560],
    ["M9", 469.500, 217.560],
    ["M9", 469.500, 219.560],
    ["M9", 469.500, 221.560],
    ["M9", 469.500, 223.560],
    ["M9", 475.500, 212.560],
    ["M9", 475.500, 214.560],
    ["M9", 475.500, 216.560],
    ["M9", 475.500, 218.560],
    ["M9", 475.500, 220.560],
    ["M9", 475.500, 222.560],
    ["M9", 19.500, 261.560],
    ["M9", 19.500, 263.560],
    ["M9", 19.500, 265.560],
    ["M9", 19.500, 267.560],
    ["M9", 19.500, 269.560],
    ["M9", 19.500, 271.560],
    ["M9", 19.500, 273.560],
    ["M9", 25.500, 262.560],
    ["M9", 25.500, 264.560],
    ["M9", 25.500, 266.560],
    ["M9", 25.500, 268.560],
    ["M9", 25.500, 270.560],
    ["M9", 25.500, 272.560],
    ["M9", 115.500, 264.560],
    ["M9", 115.500, 266.560],
    ["M9", 115.500, 268.560],
    ["M9", 115.500, 270.560],
    ["M9", 121.500, 261.560],
    ["M9", 121.500, 263.560],
    ["M9", 121.500, 265.560],
    ["M9", 121.500, 267.560],
    ["M9", 121.500, 269.560],
    ["M9", 121.500, 271.560],
    ["M9", 121.500, 273.560],
    ["M9", 127.500, 265.560],
    ["M9", 127.500, 267.560],
    ["M9", 127.500, 269.560],
    ["M9", 217.500, 262.560],
    ["M9", 217.500, 264.560],
    ["M9", 217.500, 266.560],
    ["M9", 217.500, 268.560],
    ["M9", 217.500, 270.560],
    ["M9", 217.500, 272.560],
    ["M9", 223.500, 261.560],
    ["M9", 223.500, 263.560],
    ["M9", 223.500, 265.560],
    ["M9", 223.500, 267.560],
    ["M9", 223.500, 269.560],
    ["M9", 223.500, 271.560],
    ["M9", 223.500, 273.560],
    ["M9", 319.500, 261.560],
    ["M9", 319.500, 263.560],
    ["M9", 319.500, 265.560],
    ["M9", 319.500, 267.560],
    ["M9", 319.500, 269.560],
    ["M9", 319.500, 271.560],
    ["M9", 319.500, 273.560],
    ["M9", 325.500, 262.560],
    ["M9", 325.500, 264.560],
    ["M9", 325.500, 266.560],
    ["M9", 325.500, 268.560],
    ["M9", 325.500, 270.560],
    ["M9", 325.500, 272.560],
    ["M9", 415.500, 264.560],
    ["M9", 415.500, 266.560],
    ["M9", 415.500, 268.560],
    ["M9", 415.500, 270.560],
    ["M9", 421.500, 261.560],
    ["M9", 421.500, 263.560],
    ["M9", 421.500, 265.560],
    ["M9", 421.500, 267.560],
    ["M9", 421.500, 269.560],
    ["M9", 421.500, 271.560],
    ["M9", 421.500, 273.560],
    ["M9", 427.500, 265.560],
    ["M9", 427.500, 267.560],
    ["M9", 427.500, 269.560],
    ["M9", 517.500, 262.560],
    ["M9", 517.500, 264.560],
    ["M9", 517.500, 266.560],
    ["M9", 517.500, 268.560],
    ["M9", 517.500, 270.560],
    ["M9", 517.500, 272.560],
    ["M9", 523.500, 261.560],
    ["M9", 523.500, 263.560],
    ["M9", 523.500, 265.560],
    ["M9", 523.500, 267.560],
    ["M9", 523.500, 269.560],
    ["M9", 523.500, 271.560],
    ["M9", 523.500, 273.560],
]
