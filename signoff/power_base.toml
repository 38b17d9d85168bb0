# Static drop is fed at the top grid's bump sites: rows 50 um apart at y = 26, 76 and 126 um, with VDD
# and VSS alternating 25 um apart along each row from x = 9 um. Each site feeds the M9 strap of its rail
# nearest to it.
[power]
sources.VDD = [
    ["M9", 7.36, 26.0], ["M9", 59.2, 26.0], ["M9", 111.04, 26.0], ["M9", 162.88, 26.0], ["M9", 206.08, 26.0],
    ["M9", 7.36, 76.0], ["M9", 59.2, 76.0], ["M9", 111.04, 76.0], ["M9", 162.88, 76.0], ["M9", 206.08, 76.0],
    ["M9", 7.36, 126.0], ["M9", 59.2, 126.0], ["M9", 111.04, 126.0], ["M9", 162.88, 126.0], ["M9", 206.08, 126.0]
]
sources.VSS = [
    ["M9", 30.08, 26.0], ["M9", 81.92, 26.0], ["M9", 133.76, 26.0], ["M9", 185.6, 26.0], ["M9", 237.44, 26.0],
    ["M9", 30.08, 76.0], ["M9", 81.92, 76.0], ["M9", 133.76, 76.0], ["M9", 185.6, 76.0], ["M9", 237.44, 76.0],
    ["M9", 30.08, 126.0], ["M9", 81.92, 126.0], ["M9", 133.76, 126.0], ["M9", 185.6, 126.0], ["M9", 237.44, 126.0]
]
