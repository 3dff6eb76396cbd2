# Feed points written by scripts/feed_points.tcl from usb3_video.def (make feed-points)
[power]
sources.VPWR = [
    ["met5", 10.12, 46.24],
    ["met5", 4806.08, 46.24],
    ["met5", 10.12, 73.44],
    ["met5", 4806.08, 73.44],
    ["met5", 10.12, 100.64],
    ["met5", 4806.08, 100.64],
    ["met5", 10.12, 127.84],
    ["met5", 4806.08, 127.84],
    ["met5", 10.12, 155.04],
    ["met5", 4806.08, 155.04],
    ["met5", 10.12, 182.24],
    ["met5", 4806.08, 182.24],
    ["met5", 10.12, 209.44],
    ["met5", 4806.08, 209.44],
    ["met5", 10.12, 236.64],
    ["met5", 4806.08, 236.64],
    ["met5", 10.12, 263.84],
    ["met5", 4806.08, 263.84],
    ["met5", 10.12, 291.04],
    ["met5", 4806.08, 291.04],
    ["met5", 10.12, 318.24],
    ["met5", 4806.08, 318.24],
    ["met5", 10.12, 345.44],
    ["met5", 4806.08, 345.44],
    ["met5", 10.12, 372.64],
    ["met5", 4806.08, 372.64],
    ["met5", 10.12, 399.84],
    ["met5", 4806.08, 399.84],
    ["met5", 10.12, 427.04],
    ["met5", 4806.08, 427.04],
    ["met5", 10.12, 454.24],
    ["met5", 4806.08, 454.24],
    ["met5", 10.12, 481.44],
    ["met5", 4806.08, 481.44],
    ["met5", 10.12, 508.64],
    ["met5", 4806.08, 508.64],
    ["met5", 10.12, 535.84],
    ["met5", 4806.08, 535.84],
    ["met5", 10.12, 563.04],
    ["met5", 4806.08, 563.04],
    ["met5", 10.12, 590.24],
    ["met5", 4806.08, 590.24],
    ["met5", 10.12, 617.44],
    ["met5", 4806.08, 617.44],
    ["met5", 10.12, 644.64],
    ["met5", 4806.08, 644.64],
    ["met5", 10.12, 671.84],
    ["met5", 4806.08, 671.84],
    ["met5", 10.12, 699.04],
    ["met5", 4806.08, 699.04],
    ["met5", 10.12, 726.24],
    ["met5", 4806.08, 726.24],
    ["met5", 10.12, 753.44],
    ["met5", 4806.08, 753.44],
    ["met5", 10.12, 780.64],
    ["met5", 4806.08, 780.64],
    ["met5", 10.12, 807.84],
    ["met5", 4806.08, 807.84],
    ["met5", 10.12, 835.04],
    ["met5", 4806.08, 835.04],
    ["met5", 10.12, 862.24],
    ["met5", 4806.08, 862.24],
    ["met5", 10.12, 889.44],
    ["met5", 4806.08, 889.44],
    ["met5", 10.12, 916.64],
    ["met5", 4806.08, 916.64],
    ["met5", 10.12, 943.84],
    ["met5", 4806.08, 943.84],
    ["met5", 10.12, 971.04],
    ["met5", 4806.08, 971.04],
    ["met5", 10.12, 998.24],
    ["met5", 4806.08, 998.24],
    ["met5", 10.12, 1025.44],
    ["met5", 4806.08, 1025.44],
    ["met5", 10.12, 1052.64],
    ["met5", 4806.08, 1052.64],
    ["met5", 10.12, 1079.84],
    ["met5", 4806.08, 1079.84],
    ["met5", 10.12, 1107.04],
    ["met5", 4806.08, 1107.04],
    ["met5", 10.12, 1134.24],
    ["met5", 4806.08, 1134.24],
    ["met5", 10.12, 1161.44],
    ["met5", 4806.08, 1161.44],
    ["met5", 10.12, 1188.64],
    ["met5", 4806.08, 1188.64]
]
sources.VGND = [
    ["met5", 10.12, 32.64],
    ["met5", 4806.08, 32.64],
    ["met5", 10.12, 59.84],
    ["met5", 4806.08, 59.84],
    ["met5", 10.12, 87.04],
    ["met5", 4806.08, 87.04],
    ["met5", 10.12, 114.24],
    ["met5", 4806.08, 114.24],
    ["met5", 10.12, 141.44],
    ["met5", 4806.08, 141.44],
    ["met5", 10.12, 168.64],
    ["met5", 4806.08, 168.64],
    ["met5", 10.12, 195.84],
    ["met5", 4806.08, 195.84],
    ["met5", 10.12, 223.04],
    ["met5", 4806.08, 223.04],
    ["met5", 10.12, 250.24],
    ["met5", 4806.08, 250.24],
    ["met5", 10.12, 277.44],
    ["met5", 4806.08, 277.44],
    ["met5", 10.12, 304.64],
    ["met5", 4806.08, 304.64],
    ["met5", 10.12, 331.84],
    ["met5", 4806.08, 331.84],
    ["met5", 10.12, 359.04],
    ["met5", 4806.08, 359.04],
    ["met5", 10.12, 386.24],
    ["met5", 4806.08, 386.24],
    ["met5", 10.12, 413.44],
    ["met5", 4806.08, 413.44],
    ["met5", 10.12, 440.64],
    ["met5", 4806.08, 440.64],
    ["met5", 10.12, 467.84],
    ["met5", 4806.08, 467.84],
    ["met5", 10.12, 495.04],
    ["met5", 4806.08, 495.04],
    ["met5", 10.12, 522.24],
    ["met5", 4806.08, 522.24],
    ["met5", 10.12, 549.44],
    ["met5", 4806.08, 549.44],
    ["met5", 10.12, 576.64],
    ["met5", 4806.08, 576.64],
    ["met5", 10.12, 603.84],
    ["met5", 4806.08, 603.84],
    ["met5", 10.12, 631.04],
    ["met5", 4806.08, 631.04],
    ["met5", 10.12, 658.24],
    ["met5", 4806.08, 658.24],
    ["met5", 10.12, 685.44],
    ["met5", 4806.08, 685.44],
    ["met5", 10.12, 712.64],
    ["met5", 4806.08, 712.64],
    ["met5", 10.12, 739.84],
    ["met5", 4806.08, 739.84],
    ["met5", 10.12, 767.04],
    ["met5", 4806.08, 767.04],
    ["met5", 10.12, 794.24],
    ["met5", 4806.08, 794.24],
    ["met5", 10.12, 821.44],
    ["met5", 4806.08, 821.44],
    ["met5", 10.12, 848.64],
    ["met5", 4806.08, 848.64],
    ["met5", 10.12, 875.84],
    ["met5", 4806.08, 875.84],
    ["met5", 10.12, 903.04],
    ["met5", 4806.08, 903.04],
    ["met5", 10.12, 930.24],
    ["met5", 4806.08, 930.24],
    ["met5", 10.12, 957.44],
    ["met5", 4806.08, 957.44],
    ["met5", 10.12, 984.64],
    ["met5", 4806.08, 984.64],
    ["met5", 10.12, 1011.84],
    ["met5", 4806.08, 1011.84],
    ["met5", 10.12, 1039.04],
    ["met5", 4806.08, 1039.04],
    ["met5", 10.12, 1066.24],
    ["met5", 4806.08, 1066.24],
    ["met5", 10.12, 1093.44],
    ["met5", 4806.08, 1093.44],
    ["met5", 10.12, 1120.64],
    ["met5", 4806.08, 1120.64],
    ["met5", 10.12, 1147.84],
    ["met5", 4806.08, 1147.84],
    ["met5", 10.12, 1175.04],
    ["met5", 4806.08, 1175.04]
]
