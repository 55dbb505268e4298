# Power feed of release 1.0's die (308.934 x 232.2 um), which releases 1.0 to
# 3.1 share

[power]
# Feed each supply at its block pins on M9, at five points along each pin,
# 46 um apart, where the SoC's straps above are taken to cross it. The drop
# is then judged on every layer of the block, M9 included, rather than with
# every strap held at the supply.
sources.VDD = [
    ["M9", 8.48, 24.077], ["M9", 8.48, 70.088], ["M9", 8.48, 116.1], ["M9", 8.48, 162.112], ["M9", 8.48, 208.123],
    ["M9", 19.28, 24.077], ["M9", 19.28, 70.088], ["M9", 19.28, 116.1], ["M9", 19.28, 162.112], ["M9", 19.28, 208.123],
    ["M9", 30.08, 24.077], ["M9", 30.08, 70.088], ["M9", 30.08, 116.1], ["M9", 30.08, 162.112], ["M9", 30.08, 208.123],
    ["M9", 40.88, 24.077], ["M9", 40.88, 70.088], ["M9", 40.88, 116.1], ["M9", 40.88, 162.112], ["M9", 40.88, 208.123],
    ["M9", 51.68, 24.077], ["M9", 51.68, 70.088], ["M9", 51.68, 116.1], ["M9", 51.68, 162.112], ["M9", 51.68, 208.123],
    ["M9", 62.48, 24.077], ["M9", 62.48, 70.088], ["M9", 62.48, 116.1], ["M9", 62.48, 162.112], ["M9", 62.48, 208.123],
    ["M9", 73.28, 24.077], ["M9", 73.28, 70.088], ["M9", 73.28, 116.1], ["M9", 73.28, 162.112], ["M9", 73.28, 208.123],
    ["M9", 84.08, 24.077], ["M9", 84.08, 70.088], ["M9", 84.08, 116.1], ["M9", 84.08, 162.112], ["M9", 84.08, 208.123],
    ["M9", 94.88, 24.077], ["M9", 94.88, 70.088], ["M9", 94.88, 116.1], ["M9", 94.88, 162.112], ["M9", 94.88, 208.123],
    ["M9", 105.68, 24.077], ["M9", 105.68, 70.088], ["M9", 105.68, 116.1], ["M9", 105.68, 162.112], ["M9", 105.68, 208.123],
    ["M9", 116.48, 24.077], ["M9", 116.48, 70.088], ["M9", 116.48, 116.1], ["M9", 116.48, 162.112], ["M9", 116.48, 208.123],
    ["M9", 127.28, 24.077], ["M9", 127.28, 70.088], ["M9", 127.28, 116.1], ["M9", 127.28, 162.112], ["M9", 127.28, 208.123],
    ["M9", 138.08, 24.077], ["M9", 138.08, 70.088], ["M9", 138.08, 116.1], ["M9", 138.08, 162.112], ["M9", 138.08, 208.123],
    ["M9", 148.88, 24.077], ["M9", 148.88, 70.088], ["M9", 148.88, 116.1], ["M9", 148.88, 162.112], ["M9", 148.88, 208.123],
    ["M9", 159.68, 24.077], ["M9", 159.68, 70.088], ["M9", 159.68, 116.1], ["M9", 159.68, 162.112], ["M9", 159.68, 208.123],
    ["M9", 170.48, 24.077], ["M9", 170.48, 70.088], ["M9", 170.48, 116.1], ["M9", 170.48, 162.112], ["M9", 170.48, 208.123],
    ["M9", 181.28, 24.077], ["M9", 181.28, 70.088], ["M9", 181.28, 116.1], ["M9", 181.28, 162.112], ["M9", 181.28, 208.123],
    ["M9", 192.08, 24.077], ["M9", 192.08, 70.088], ["M9", 192.08, 116.1], ["M9", 192.08, 162.112], ["M9", 192.08, 208.123],
    ["M9", 202.88, 24.077], ["M9", 202.88, 70.088], ["M9", 202.88, 116.1], ["M9", 202.88, 162.112], ["M9", 202.88, 208.123],
    ["M9", 213.68, 24.077], ["M9", 213.68, 70.088], ["M9", 213.68, 116.1], ["M9", 213.68, 162.112], ["M9", 213.68, 208.123],
    ["M9", 224.48, 24.077], ["M9", 224.48, 70.088], ["M9", 224.48, 116.1], ["M9", 224.48, 162.112], ["M9", 224.48, 208.123],
    ["M9", 235.28, 24.077], ["M9", 235.28, 70.088], ["M9", 235.28, 116.1], ["M9", 235.28, 162.112], ["M9", 235.28, 208.123],
    ["M9", 246.08, 24.077], ["M9", 246.08, 70.088], ["M9", 246.08, 116.1], ["M9", 246.08, 162.112], ["M9", 246.08, 208.123],
    ["M9", 256.88, 24.077], ["M9", 256.88, 70.088], ["M9", 256.88, 116.1], ["M9", 256.88, 162.112], ["M9", 256.88, 208.123],
    ["M9", 267.68, 24.077], ["M9", 267.68, 70.088], ["M9", 267.68, 116.1], ["M9", 267.68, 162.112], ["M9", 267.68, 208.123],
    ["M9", 278.48, 24.077], ["M9", 278.48, 70.088], ["M9", 278.48, 116.1], ["M9", 278.48, 162.112], ["M9", 278.48, 208.123],
    ["M9", 289.28, 24.077], ["M9", 289.28, 70.088], ["M9", 289.28, 116.1], ["M9", 289.28, 162.112], ["M9", 289.28, 208.123],
    ["M9", 300.08, 24.077], ["M9", 300.08, 70.088], ["M9", 300.08, 116.1], ["M9", 300.08, 162.112], ["M9", 300.08, 208.123],
]
sources.VSS = [
    ["M9", 3.08, 24.107], ["M9", 3.08, 70.178], ["M9", 3.08, 116.25], ["M9", 3.08, 162.322], ["M9", 3.08, 208.393],
    ["M9", 13.88, 24.107], ["M9", 13.88, 70.178], ["M9", 13.88, 116.25], ["M9", 13.88, 162.322], ["M9", 13.88, 208.393],
    ["M9", 24.68, 24.107], ["M9", 24.68, 70.178], ["M9", 24.68, 116.25], ["M9", 24.68, 162.322], ["M9", 24.68, 208.393],
    ["M9", 35.48, 24.107], ["M9", 35.48, 70.178], ["M9", 35.48, 116.25], ["M9", 35.48, 162.322], ["M9", 35.48, 208.393],
    ["M9", 46.28, 24.107], ["M9", 46.28, 70.178], ["M9", 46.28, 116.25], ["M9", 46.28, 162.322], ["M9", 46.28, 208.393],
    ["M9", 57.08, 24.107], ["M9", 57.08, 70.178], ["M9", 57.08, 116.25], ["M9", 57.08, 162.322], ["M9", 57.08, 208.393],
    ["M9", 67.88, 24.107], ["M9", 67.88, 70.178], ["M9", 67.88, 116.25], ["M9", 67.88, 162.322], ["M9", 67.88, 208.393],
    ["M9", 78.68, 24.107], ["M9", 78.68, 70.178], ["M9", 78.68, 116.25], ["M9", 78.68, 162.322], ["M9", 78.68, 208.393],
    ["M9", 89.48, 24.107], ["M9", 89.48, 70.178], ["M9", 89.48, 116.25], ["M9", 89.48, 162.322], ["M9", 89.48, 208.393],
    ["M9", 100.28, 24.107], ["M9", 100.28, 70.178], ["M9", 100.28, 116.25], ["M9", 100.28, 162.322], ["M9", 100.28, 208.393],
    ["M9", 111.08, 24.107], ["M9", 111.08, 70.178], ["M9", 111.08, 116.25], ["M9", 111.08, 162.322], ["M9", 111.08, 208.393],
    ["M9", 121.88, 24.107], ["M9", 121.88, 70.178], ["M9", 121.88, 116.25], ["M9", 121.88, 162.322], ["M9", 121.88, 208.393],
    ["M9", 132.68, 24.107], ["M9", 132.68, 70.178], ["M9", 132.68, 116.25], ["M9", 132.68, 162.322], ["M9", 132.68, 208.393],
    ["M9", 143.48, 24.107], ["M9", 143.48, 70.178], ["M9", 143.48, 116.25], ["M9", 143.48, 162.322], ["M9", 143.48, 208.393],
    ["M9", 154.28, 24.107], ["M9", 154.28, 70.178], ["M9", 154.28, 116.25], ["M9", 154.28, 162.322], ["M9", 154.28, 208.393],
    ["M9", 165.08, 24.107], ["M9", 165.08, 70.178], ["M9", 165.08, 116.25], ["M9", 165.08, 162.322], ["M9", 165.08, 208.393],
    ["M9", 175.88, 24.107], ["M9", 175.88, 70.178], ["M9", 175.88, 116.25], ["M9", 175.88, 162.322], ["M9", 175.88, 208.393],
    ["M9", 186.68, 24.107], ["M9", 186.68, 70.178], ["M9", 186.68, 116.25], ["M9", 186.68, 162.322], ["M9", 186.68, 208.393],
    ["M9", 197.48, 24.107], ["M9", 197.48, 70.178], ["M9", 197.48, 116.25], ["M9", 197.48, 162.322], ["M9", 197.48, 208.393],
    ["M9", 208.28, 24.107], ["M9", 208.28, 70.178], ["M9", 208.28, 116.25], ["M9", 208.28, 162.322], ["M9", 208.28, 208.393],
    ["M9", 219.08, 24.107], ["M9", 219.08, 70.178], ["M9", 219.08, 116.25], ["M9", 219.08, 162.322], ["M9", 219.08, 208.393],
    ["M9", 229.88, 24.107], ["M9", 229.88, 70.178], ["M9", 229.88, 116.25], ["M9", 229.88, 162.322], ["M9", 229.88, 208.393],
    ["M9", 240.68, 24.107], ["M9", 240.68, 70.178], ["M9", 240.68, 116.25], ["M9", 240.68, 162.322], ["M9", 240.68, 208.393],
    ["M9", 251.48, 24.107], ["M9", 251.48, 70.178], ["M9", 251.48, 116.25], ["M9", 251.48, 162.322], ["M9", 251.48, 208.393],
    ["M9", 262.28, 24.107], ["M9", 262.28, 70.178], ["M9", 262.28, 116.25], ["M9", 262.28, 162.322], ["M9", 262.28, 208.393],
    ["M9", 273.08, 24.107], ["M9", 273.08, 70.178], ["M9", 273.08, 116.25], ["M9", 273.08, 162.322], ["M9", 273.08, 208.393],
    ["M9", 283.88, 24.107], ["M9", 283.88, 70.178], ["M9", 283.88, 116.25], ["M9", 283.88, 162.322], ["M9", 283.88, 208.393],
    ["M9", 294.68, 24.107], ["M9", 294.68, 70.178], ["M9", 294.68, 116.25], ["M9", 294.68, 162.322], ["M9", 294.68, 208.393],
    ["M9", 305.48, 24.107], ["M9", 305.48, 70.178], ["M9", 305.48, 116.25], ["M9", 305.48, 162.322], ["M9", 305.48, 208.393],
]
