# Feed points written by scripts/feed_points.tcl from usb3_video.def (make feed-points)
[power]
sources.VPWR = [
    ["met5", 10.12, 46.24],
    ["met5", 3600.88, 46.24],
    ["met5", 10.12, 73.44],
    ["met5", 3600.88, 73.44],
    ["met5", 10.12, 100.64],
    ["met5", 3600.88, 100.64],
    ["met5", 10.12, 127.84],
    ["met5", 3600.88, 127.84],
    ["met5", 10.12, 155.04],
    ["met5", 3600.88, 155.04],
    ["met5", 10.12, 182.24],
    ["met5", 3600.88, 182.24],
    ["met5", 10.12, 209.44],
    ["met5", 3600.88, 209.44],
    ["met5", 10.12, 236.64],
    ["met5", 3600.88, 236.64],
    ["met5", 10.12, 263.84],
    ["met5", 3600.88, 263.84],
    ["met5", 10.12, 291.04],
    ["met5", 3600.88, 291.04],
    ["met5", 10.12, 318.24],
    ["met5", 3600.88, 318.24],
    ["met5", 10.12, 345.44],
    ["met5", 3600.88, 345.44],
    ["met5", 10.12, 372.64],
    ["met5", 3600.88, 372.64],
    ["met5", 10.12, 399.84],
    ["met5", 3600.88, 399.84],
    ["met5", 10.12, 427.04],
    ["met5", 3600.88, 427.04],
    ["met5", 10.12, 454.24],
    ["met5", 3600.88, 454.24],
    ["met5", 10.12, 481.44],
    ["met5", 3600.88, 481.44],
    ["met5", 10.12, 508.64],
    ["met5", 3600.88, 508.64],
    ["met5", 10.12, 535.84],
    ["met5", 3600.88, 535.84],
    ["met5", 10.12, 563.04],
    ["met5", 3600.88, 563.04],
    ["met5", 10.12, 590.24],
    ["met5", 3600.88, 590.24],
    ["met5", 10.12, 617.44],
    ["met5", 3600.88, 617.44],
    ["met5", 10.12, 644.64],
    ["met5", 3600.88, 644.64],
    ["met5", 10.12, 671.84],
    ["met5", 3600.88, 671.84],
    ["met5", 10.12, 699.04],
    ["met5", 3600.88, 699.04],
    ["met5", 10.12, 726.24],
    ["met5", 3600.88, 726.24],
    ["met5", 10.12, 753.44],
    ["met5", 3600.88, 753.44],
    ["met5", 10.12, 780.64],
    ["met5", 3600.88, 780.64],
    ["met5", 10.12, 807.84],
    ["met5", 3600.88, 807.84],
    ["met5", 10.12, 835.04],
    ["met5", 3600.88, 835.04],
    ["met5", 10.12, 862.24],
    ["met5", 3600.88, 862.24],
    ["met5", 10.12, 889.44],
    ["met5", 3600.88, 889.44],
    ["met5", 10.12, 916.64],
    ["met5", 3600.88, 916.64],
    ["met5", 10.12, 943.84],
    ["met5", 3600.88, 943.84],
    ["met5", 10.12, 971.04],
    ["met5", 3600.88, 971.04],
    ["met5", 10.12, 998.24],
    ["met5", 3600.88, 998.24],
    ["met5", 10.12, 1025.44],
    ["met5", 3600.88, 1025.44],
    ["met5", 10.12, 1052.64],
    ["met5", 3600.88, 1052.64],
    ["met5", 10.12, 1079.84],
    ["met5", 3600.88, 1079.84],
    ["met5", 10.12, 1107.04],
    ["met5", 3600.88, 1107.04],
    ["met5", 10.12, 1134.24],
    ["met5", 3600.88, 1134.24],
    ["met5", 10.12, 1161.44],
    ["met5", 3600.88, 1161.44],
    ["met5", 10.12, 1188.64],
    ["met5", 3600.88, 1188.64],
    ["met5", 10.12, 1215.84],
    ["met5", 3600.88, 1215.84]
]
sources.VGND = [
    ["met5", 10.12, 32.64],
    ["met5", 3600.88, 32.64],
    ["met5", 10.12, 59.84],
    ["met5", 3600.88, 59.84],
    ["met5", 10.12, 87.04],
    ["met5", 3600.88, 87.04],
    ["met5", 10.12, 114.24],
    ["met5", 3600.88, 114.24],
    ["met5", 10.12, 141.44],
    ["met5", 3600.88, 141.44],
    ["met5", 10.12, 168.64],
    ["met5", 3600.88, 168.64],
    ["met5", 10.12, 195.84],
    ["met5", 3600.88, 195.84],
    ["met5", 10.12, 223.04],
    ["met5", 3600.88, 223.04],
    ["met5", 10.12, 250.24],
    ["met5", 3600.88, 250.24],
    ["met5", 10.12, 277.44],
    ["met5", 3600.88, 277.44],
    ["met5", 10.12, 304.64],
    ["met5", 3600.88, 304.64],
    ["met5", 10.12, 331.84],
    ["met5", 3600.88, 331.84],
    ["met5", 10.12, 359.04],
    ["met5", 3600.88, 359.04],
    ["met5", 10.12, 386.24],
    ["met5", 3600.88, 386.24],
    ["met5", 10.12, 413.44],
    ["met5", 3600.88, 413.44],
    ["met5", 10.12, 440.64],
    ["met5", 3600.88, 440.64],
    ["met5", 10.12, 467.84],
    ["met5", 3600.88, 467.84],
    ["met5", 10.12, 495.04],
    ["met5", 3600.88, 495.04],
    ["met5", 10.12, 522.24],
    ["met5", 3600.88, 522.24],
    ["met5", 10.12, 549.44],
    ["met5", 3600.88, 549.44],
    ["met5", 10.12, 576.64],
    ["met5", 3600.88, 576.64],
    ["met5", 10.12, 603.84],
    ["met5", 3600.88, 603.84],
    ["met5", 10.12, 631.04],
    ["met5", 3600.88, 631.04],
    ["met5", 10.12, 658.24],
    ["met5", 3600.88, 658.24],
    ["met5", 10.12, 685.44],
    ["met5", 3600.88, 685.44],
    ["met5", 10.12, 712.64],
    ["met5", 3600.88, 712.64],
    ["met5", 10.12, 739.84],
    ["met5", 3600.88, 739.84],
    ["met5", 10.12, 767.04],
    ["met5", 3600.88, 767.04],
    ["met5", 10.12, 794.24],
    ["met5", 3600.88, 794.24],
    ["met5", 10.12, 821.44],
    ["met5", 3600.88, 821.44],
    ["met5", 10.12, 848.64],
    ["met5", 3600.88, 848.64],
    ["met5", 10.12, 875.84],
    ["met5", 3600.88, 875.84],
    ["met5", 10.12, 903.04],
    ["met5", 3600.88, 903.04],
    ["met5", 10.12, 930.24],
    ["met5", 3600.88, 930.24],
    ["met5", 10.12, 957.44],
    ["met5", 3600.88, 957.44],
    ["met5", 10.12, 984.64],
    ["met5", 3600.88, 984.64],
    ["met5", 10.12, 1011.84],
    ["met5", 3600.88, 1011.84],
    ["met5", 10.12, 1039.04],
    ["met5", 3600.88, 1039.04],
    ["met5", 10.12, 1066.24],
    ["met5", 3600.88, 1066.24],
    ["met5", 10.12, 1093.44],
    ["met5", 3600.88, 1093.44],
    ["met5", 10.12, 1120.64],
    ["met5", 3600.88, 1120.64],
    ["met5", 10.12, 1147.84],
    ["met5", 3600.88, 1147.84],
    ["met5", 10.12, 1175.04],
    ["met5", 3600.88, 1175.04],
    ["met5", 10.12, 1202.24],
    ["met5", 3600.88, 1202.24],
    ["met5", 10.12, 1229.44],
    ["met5", 3600.88, 1229.44]
]
