[power]
sources.VDD = [
    ["M9", 26.856, 25.955],
    ["M9", 26.856, 125.955],
    ["M9", 26.856, 225.955],
    ["M9", 76.856, 75.955],
    ["M9", 76.856, 175.955],
    ["M9", 126.856, 25.955],
    ["M9", 126.856, 125.955],
    ["M9", 126.856, 225.955],
    ["M9", 176.856, 75.955],
    ["M9", 176.856, 175.955],
    ["M9", 226.856, 25.955],
    ["M9", 226.856, 125.955],
    ["M9", 226.856, 225.955],
    ["M9", 276.856, 75.955],
    ["M9", 276.856, 175.955],
    ["M9", 326.856, 25.955],
    ["M9", 326.856, 125.955],
    ["M9", 326.856, 225.955],
    ["M9", 376.856, 75.955],
    ["M9", 376.856, 175.955],
    ["M9", 426.856, 25.955],
    ["M9", 426.856, 125.955],
    ["M9", 426.856, 225.955],
    ["M9", 476.856, 75.955],
    ["M9", 476.856, 175.955],
]
sources.VSS = [
    ["M9", 26.856, 75.955],
    ["M9", 26.856, 175.955],
    ["M9", 76.856, 25.955],
    ["M9", 76.856, 125.955],
    ["M9", 76.856, 225.955],
    ["M9", 126.856, 75.955],
    ["M9", 126.856, 175.955],
    ["M9", 176.856, 25.955],
    ["M9", 176.856, 125.955],
    ["M9", 176.856, 225.955],
    ["M9", 226.856, 75.955],
    ["M9", 226.856, 175.955],
    ["M9", 276.856, 25.955],
    ["M9", 276.856, 125.955],
    ["M9", 276.856, 225.955],
    ["M9", 326.856, 75.955],
    ["M9", 326.856, 175.955],
    ["M9", 376.856, 25.955],
    ["M9", 376.856, 125.955],
    ["M9", 376.856, 225.955],
    ["M9", 426.856, 75.955],
    ["M9", 426.856, 175.955],
    ["M9", 476.856, 25.955],
    ["M9", 476.856, 125.955],
    ["M9", 476.856, 225.955],
]
