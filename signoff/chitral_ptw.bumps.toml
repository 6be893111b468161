# Bump feed points of the top, written by scripts/bumps.py from the top's DEF; do not edit
# Bumps on a 50 um array centred on the 542.592 x 285.120 um die, VDD and VSS alternating.
# Each bump feeds the M9 straps of its net under its 16 um pad, at three points along each strap.
[power]
sources.VDD = [
    ["M9", 18.100, 11.560],
    ["M9", 18.100, 17.560],
    ["M9", 18.100, 23.560],
    ["M9", 118.100, 11.560],
    ["M9", 118.100, 17.560],
    ["M9", 118.100, 23.560],
    ["M9", 218.100, 11.560],
    ["M9", 218.100, 17.560],
    ["M9", 218.100, 23.560],
    ["M9", 318.100, 11.560],
    ["M9", 318.100, 17.560],
    ["M9", 318.100, 23.560],
    ["M9", 418.100, 11.560],
    ["M9", 418.100, 17.560],
    ["M9", 418.100, 23.560],
    ["M9", 518.100, 11.560],
    ["M9", 518.100, 17.560],
    ["M9", 518.100, 23.560],
    ["M9", 68.100, 61.560],
    ["M9", 68.100, 67.560],
    ["M9", 68.100, 73.560],
    ["M9", 168.100, 61.560],
    ["M9", 168.100, 67.560],
    ["M9", 168.100, 73.560],
    ["M9", 268.100, 61.560],
    ["M9", 268.100, 67.560],
    ["M9", 268.100, 73.560],
    ["M9", 368.100, 61.560],
    ["M9", 368.100, 67.560],
    ["M9", 368.100, 73.560],
    ["M9", 468.100, 61.560],
    ["M9", 468.100, 67.560],
    ["M9", 468.100, 73.560],
    ["M9", 18.100, 111.560],
    ["M9", 18.100, 117.560],
    ["M9", 18.100, 123.560],
    ["M9", 118.100, 111.560],
    ["M9", 118.100, 117.560],
    ["M9", 118.100, 123.560],
    ["M9", 218.100, 111.560],
    ["M9", 218.100, 117.560],
    ["M9", 218.100, 123.560],
    ["M9", 318.100, 111.560],
    ["M9", 318.100, 117.560],
    ["M9", 318.100, 123.560],
    ["M9", 418.100, 111.560],
    ["M9", 418.100, 117.560],
    ["M9", 418.100, 123.560],
    ["M9", 518.100, 111.560],
    ["M9", 518.100, 117.560],
    ["M9", 518.100, 123.560],
    ["M9", 68.100, 161.560],
    ["M9", 68.100, 167.560],
    ["M9", 68.100, 173.560],
    ["M9", 168.100, 161.560],
    ["M9", 168.100, 167.560],
    ["M9", 168.100, 173.560],
    ["M9", 268.100, 161.560],
    ["M9", 268.100, 167.560],
    ["M9", 268.100, 173.560],
    ["M9", 368.100, 161.560],
    ["M9", 368.100, 167.560],
    ["M9", 368.100, 173.560],
    ["M9", 468.100, 161.560],
    ["M9", 468.100, 167.560],
    ["M9", 468.100, 173.560],
    ["M9", 18.100, 211.560],
    ["M9", 18.100, 217.560],
    ["M9", 18.100, 223.560],
    ["M9", 118.100, 211.560],
    ["M9", 118.100, 217.560],
    ["M9", 118.100, 223.560],
    ["M9", 218.100, 211.560],
    ["M9", 218.100, 217.560],
    ["M9", 218.100, 223.560],
    ["M9", 318.100, 211.560],
    ["M9", 318.100, 217.560],
    ["M9", 318.100, 223.560],
    ["M9", 418.100, 211.560],
    ["M9", 418.100, 217.560],
    ["M9", 418.100, 223.560],
    ["M9", 518.100, 211.560],
    ["M9", 518.100, 217.560],
    ["M9", 518.100, 223.560],
    ["M9", 68.100, 261.560],
    ["M9", 68.100, 267.560],
    ["M9", 68.100, 273.560],
    ["M9", 168.100, 261.560],
    ["M9", 168.100, 267.560],
    ["M9", 168.100, 273.560],
    ["M9", 268.100, 261.560],
    ["M9", 268.100, 267.560],
    ["M9", 268.100, 273.560],
    ["M9", 368.100, 261.560],
    ["M9", 368.100, 267.560],
    ["M9", 368.100, 273.560],
    ["M9", 468.100, 261.560],
    ["M9", 468.100, 267.560],
    ["M9", 468.100, 273.560],
]
sources.VSS = [
    ["M9", 65.500, 11.560],
    ["M9", 65.500, 17.560],
    ["M9", 65.500, 23.560],
    ["M9", 78.000, 11.560],
    ["M9", 78.000, 17.560],
    ["M9", 78.000, 23.560],
    ["M9", 165.500, 11.560],
    ["M9", 165.500, 17.560],
    ["M9", 165.500, 23.560],
    ["M9", 178.000, 11.560],
    ["M9", 178.000, 17.560],
    ["M9", 178.000, 23.560],
    ["M9", 265.500, 11.560],
    ["M9", 265.500, 17.560],
    ["M9", 265.500, 23.560],
    ["M9", 278.000, 11.560],
    ["M9", 278.000, 17.560],
    ["M9", 278.000, 23.560],
    ["M9", 365.500, 11.560],
    ["M9", 365.500, 17.560],
    ["M9", 365.500, 23.560],
    ["M9", 378.000, 11.560],
    ["M9", 378.000, 17.560],
    ["M9", 378.000, 23.560],
    ["M9", 465.500, 11.560],
    ["M9", 465.500, 17.560],
    ["M9", 465.500, 23.560],
    ["M9", 478.000, 11.560],
    ["M9", 478.000, 17.560],
    ["M9", 478.000, 23.560],
    ["M9", 15.500, 61.560],
    ["M9", 15.500, 67.560],
    ["M9", 15.500, 73.560],
    ["M9", 28.000, 61.560],
    ["M9", 28.000, 67.560],
    ["M9", 28.000, 73.560],
    ["M9", 115.500, 61.560],
    ["M9", 115.500, 67.560],
    ["M9", 115.500, 73.560],
    ["M9", 128.000, 61.560],
    ["M9", 128.000, 67.560],
    ["M9", 128.000, 73.560],
    ["M9", 215.500, 61.560],
    ["M9", 215.500, 67.560],
    ["M9", 215.500, 73.560],
    ["M9", 228.000, 61.560],
    ["M9", 228.000, 67.560],
    ["M9", 228.000, 73.560],
    ["M9", 315.500, 61.560],
    ["M9", 315.500, 67.560],
    ["M9", 315.500, 73.560],
    ["M9", 328.000, 61.560],
    ["M9", 328.000, 67.560],
    ["M9", 328.000, 73.560],
    ["M9", 415.500, 61.560],
    ["M9", 415.500, 67.560],
    ["M9", 415.500, 73.560],
    ["M9", 428.000, 61.560],
    ["M9", 428.000, 67.560],
    ["M9", 428.000, 73.560],
    ["M9", 515.500, 61.560],
    ["M9", 515.500, 67.560],
    ["M9", 515.500, 73.560],
    ["M9", 528.000, 61.560],
    ["M9", 528.000, 67.560],
    ["M9", 528.000, 73.560],
    ["M9", 65.500, 111.560],
    ["M9", 65.500, 117.560],
    ["M9", 65.500, 123.560],
    ["M9", 78.000, 111.560],
    ["M9", 78.000, 117.560],
    ["M9", 78.000, 123.560],
    ["M9", 165.500, 111.560],
    ["M9", 165.500, 117.560],
    ["M9", 165.500, 123.560],
    ["M9", 178.000, 111.560],
    ["M9", 178.000, 117.560],
    ["M9", 178.000, 123.560],
    ["M9", 265.500, 111.560],
    ["M9", 265.500, 117.560],
    ["M9", 265.500, 123.560],
    ["M9", 278.000, 111.560],
    ["M9", 278.000, 117.560],
    ["M9", 278.000, 123.560],
    ["M9", 365.500, 111.560],
    ["M9", 365.500, 117.560],
    ["M9", 365.500, 123.560],
    ["M9", 378.000, 111.560],
    ["M9", 378.000, 117.560],
    ["M9", 378.000, 123.560],
    ["M9", 465.500, 111.560],
    ["M9", 465.500, 117.560],
    ["M9", 465.500, 123.560],
    ["M9", 478.000, 111.560],
    ["M9", 478.000, 117.560],
    ["M9", 478.000, 123.560],
    ["M9", 15.500, 161.560],
    ["M9", 15.500, 167.560],
    ["M9", 15.500, 173.560],
    ["M9", 28.000, 161.560],
    ["M9", 28.000, 167.560],
    ["M9", 28.000, 173.560],
    ["M9", 115.500, 161.560],
    ["M9", 115.500, 167.560],
    ["M9", 115.500, 173.560],
    ["M9", 128.000, 161.560],
    ["M9", 128.000, 167.560],
    ["M9", 128.000, 173.560],
    ["M9", 215.500, 161.560],
    ["M9", 215.500, 167.560],
    ["M9", 215.500, 173.560],
    ["M9", 228.000, 161.560],
    ["M9", 228.000, 167.560],
    ["M9", 228.000, 173.560],
    ["M9", 315.500, 161.560],
    ["M9", 315.500, 167.560],
    ["M9", 315.500, 173.560],
    ["M9", 328.000, 161.560],
    ["M9", 328.000, 167.560],
    ["M9", 328.000, 173.560],
    ["M9", 415.500, 161.560],
    ["M9", 415.500, 167.560],
    ["M9", 415.500, 173.560],
    ["M9", 428.000, 161.560],
    ["M9", 428.000, 167.560],
    ["M9", 428.000, 173.560],
    ["M9", 515.500, 161.560],
    ["M9", 515.500, 167.560],
    ["M9", 515.500, 173.560],
    ["M9", 528.000, 161.560],
    ["M9", 528.000, 167.560],
    ["M9", 528.000, 173.560],
    ["M9", 65.500, 211.560],
    ["M9", 65.500, 217.560],
    ["M9", 65.500, 223.560],
    ["M9", 78.000, 211.560],
    ["M9", 78.000, 217.560],
    ["M9", 78.000, 223.560],
    ["M9", 165.500, 211.560],
    ["M9", 165.500, 217.560],
    ["M9", 165.500, 223.560],
    ["M9", 178.000, 211.560],
    ["M9", 178.000, 217.560],
    ["M9", 178.000, 223.560],
    ["M9", 265.500, 211.560],
    ["M9", 265.500, 217.560],
    ["M9", 265.500, 223.560],
    ["M9", 278.000, 211.560],
    ["M9", 278.000, 217.560],
    ["M9", 278.000, 223.560],
    ["M9", 365.500, 211.560],
    ["M9", 365.500, 217.560],
    ["M9", 365.500, 223.560],
    ["M9", 378.000, 211.560],
    ["M9", 378.000, 217.560],
    ["M9", 378.000, 223.560],
    ["M9", 465.500, 211.560],
    ["M9", 465.500, 217.560],
    ["M9", 465.500, 223.560],
    ["M9", 478.000, 211.560],
    ["M9", 478.000, 217.560],
    ["M9", 478.000, 223.560],
    ["M9", 15.500, 261.560],
    ["M9", 15.500, 267.560],
    ["M9", 15.500, 273.560],
    ["M9", 28.000, 261.560],
    ["M9", 28.000, 267.560],
    ["M9", 28.000, 273.560],
    ["M9", 115.500, 261.560],
    ["M9", 115.500, 267.560],
    ["M9", 115.500, 273.560],
    ["M9", 128.000, 261.560],
    ["M9", 128.000, 267.560],
    ["M9", 128.000, 273.560],
    ["M9", 215.500, 261.560],
    ["M9", 215.500, 267.560],
    ["M9", 215.500, 273.560],
    ["M9", 228.000, 261.560],
    ["M9", 228.000, 267.560],
    ["M9", 228.000, 273.560],
    ["M9", 315.500, 261.560],
    ["M9", 315.500, 267.560],
    ["M9", 315.500, 273.560],
    ["M9", 328.000, 261.560],
    ["M9", 328.000, 267.560],
    ["M9", 328.000, 273.560],
    ["M9", 415.500, 261.560],
    ["M9", 415.500, 267.560],
    ["M9", 415.500, 273.560],
    ["M9", 428.000, 261.560],
    ["M9", 428.000, 267.560],
    ["M9", 428.000, 273.560],
    ["M9", 515.500, 261.560],
    ["M9", 515.500, 267.560],
    ["M9", 515.500, 273.560],
    ["M9", 528.000, 261.560],
    ["M9", 528.000, 267.560],
    ["M9", 528.000, 273.560],
]
