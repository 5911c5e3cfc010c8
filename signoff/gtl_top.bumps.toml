# Written by flow/top/bumps.tcl from the routed grid: the points of the M9 straps under each C4 pad.
[power]
sources.VDD = [
    ["M9", 10.472, 15.280],
    ["M9", 10.472, 19.280],
    ["M9", 10.472, 23.280],
    ["M9", 10.472, 27.280],
    ["M9", 10.472, 31.280],
    ["M9", 20.072, 15.280],
    ["M9", 20.072, 19.280],
    ["M9", 20.072, 23.280],
    ["M9", 20.072, 27.280],
    ["M9", 20.072, 31.280],
    ["M9", 10.472, 115.280],
    ["M9", 10.472, 119.280],
    ["M9", 10.472, 123.280],
    ["M9", 10.472, 127.280],
    ["M9", 10.472, 131.280],
    ["M9", 20.072, 115.280],
    ["M9", 20.072, 119.280],
    ["M9", 20.072, 123.280],
    ["M9", 20.072, 127.280],
    ["M9", 20.072, 131.280],
    ["M9", 60.472, 65.280],
    ["M9", 60.472, 69.280],
    ["M9", 60.472, 73.280],
    ["M9", 60.472, 77.280],
    ["M9", 60.472, 81.280],
    ["M9", 70.072, 65.280],
    ["M9", 70.072, 69.280],
    ["M9", 70.072, 73.280],
    ["M9", 70.072, 77.280],
    ["M9", 70.072, 81.280],
    ["M9", 60.472, 165.280],
    ["M9", 60.472, 169.280],
    ["M9", 60.472, 173.280],
    ["M9", 60.472, 177.280],
    ["M9", 60.472, 181.280],
    ["M9", 70.072, 165.280],
    ["M9", 70.072, 169.280],
    ["M9", 70.072, 173.280],
    ["M9", 70.072, 177.280],
    ["M9", 70.072, 181.280],
    ["M9", 110.472, 15.280],
    ["M9", 110.472, 19.280],
    ["M9", 110.472, 23.280],
    ["M9", 110.472, 27.280],
    ["M9", 110.472, 31.280],
    ["M9", 120.072, 15.280],
    ["M9", 120.072, 19.280],
    ["M9", 120.072, 23.280],
    ["M9", 120.072, 27.280],
    ["M9", 120.072, 31.280],
    ["M9", 110.472, 115.280],
    ["M9", 110.472, 119.280],
    ["M9", 110.472, 123.280],
    ["M9", 110.472, 127.280],
    ["M9", 110.472, 131.280],
    ["M9", 120.072, 115.280],
    ["M9", 120.072, 119.280],
    ["M9", 120.072, 123.280],
    ["M9", 120.072, 127.280],
    ["M9", 120.072, 131.280],
    ["M9", 160.472, 65.280],
    ["M9", 160.472, 69.280],
    ["M9", 160.472, 73.280],
    ["M9", 160.472, 77.280],
    ["M9", 160.472, 81.280],
    ["M9", 170.072, 65.280],
    ["M9", 170.072, 69.280],
    ["M9", 170.072, 73.280],
    ["M9", 170.072, 77.280],
    ["M9", 170.072, 81.280],
    ["M9", 160.472, 165.280],
    ["M9", 160.472, 169.280],
    ["M9", 160.472, 173.280],
    ["M9", 160.472, 177.280],
    ["M9", 160.472, 181.280],
    ["M9", 170.072, 165.280],
    ["M9", 170.072, 169.280],
    ["M9", 170.072, 173.280],
    ["M9", 170.072, 177.280],
    ["M9", 170.072, 181.280],
    ["M9", 210.472, 15.280],
    ["M9", 210.472, 19.280],
    ["M9", 210.472, 23.280],
    ["M9", 210.472, 27.280],
    ["M9", 210.472, 31.280],
    ["M9", 220.072, 15.280],
    ["M9", 220.072, 19.280],
    ["M9", 220.072, 23.280],
    ["M9", 220.072, 27.280],
    ["M9", 220.072, 31.280],
    ["M9", 210.472, 115.280],
    ["M9", 210.472, 119.280],
    ["M9", 210.472, 123.280],
    ["M9", 210.472, 127.280],
    ["M9", 210.472, 131.280],
    ["M9", 220.072, 115.280],
    ["M9", 220.072, 119.280],
    ["M9", 220.072, 123.280],
    ["M9", 220.072, 127.280],
    ["M9", 220.072, 131.280],
    ["M9", 260.472, 65.280],
    ["M9", 260.472, 69.280],
    ["M9", 260.472, 73.280],
    ["M9", 260.472, 77.280],
    ["M9", 260.472, 81.280],
    ["M9", 270.072, 65.280],
    ["M9", 270.072, 69.280],
    ["M9", 270.072, 73.280],
    ["M9", 270.072, 77.280],
    ["M9", 270.072, 81.280],
    ["M9", 260.472, 165.280],
    ["M9", 260.472, 169.280],
    ["M9", 260.472, 173.280],
    ["M9", 260.472, 177.280],
    ["M9", 260.472, 181.280],
    ["M9", 270.072, 165.280],
    ["M9", 270.072, 169.280],
    ["M9", 270.072, 173.280],
    ["M9", 270.072, 177.280],
    ["M9", 270.072, 181.280],
    ["M9", 310.472, 15.280],
    ["M9", 310.472, 19.280],
    ["M9", 310.472, 23.280],
    ["M9", 310.472, 27.280],
    ["M9", 310.472, 31.280],
    ["M9", 320.072, 15.280],
    ["M9", 320.072, 19.280],
    ["M9", 320.072, 23.280],
    ["M9", 320.072, 27.280],
    ["M9", 320.072, 31.280],
    ["M9", 310.472, 115.280],
    ["M9", 310.472, 119.280],
    ["M9", 310.472, 123.280],
    ["M9", 310.472, 127.280],
    ["M9", 310.472, 131.280],
    ["M9", 320.072, 115.280],
    ["M9", 320.072, 119.280],
    ["M9", 320.072, 123.280],
    ["M9", 320.072, 127.280],
    ["M9", 320.072, 131.280],
    ["M9", 360.472, 65.280],
    ["M9", 360.472, 69.280],
    ["M9", 360.472, 73.280],
    ["M9", 360.472, 77.280],
    ["M9", 360.472, 81.280],
    ["M9", 370.072, 65.280],
    ["M9", 370.072, 69.280],
    ["M9", 370.072, 73.280],
    ["M9", 370.072, 77.280],
    ["M9", 370.072, 81.280],
    ["M9", 360.472, 165.280],
    ["M9", 360.472, 169.280],
    ["M9", 360.472, 173.280],
    ["M9", 360.472, 177.280],
    ["M9", 360.472, 181.280],
    ["M9", 370.072, 165.280],
    ["M9", 370.072, 169.280],
    ["M9", 370.072, 173.280],
    ["M9", 370.072, 177.280],
    ["M9", 370.072, 181.280],
    ["M9", 410.472, 15.280],
    ["M9", 410.472, 19.280],
    ["M9", 410.472, 23.280],
    ["M9", 410.472, 27.280],
    ["M9", 410.472, 31.280],
    ["M9", 420.072, 15.280],
    ["M9", 420.072, 19.280],
    ["M9", 420.072, 23.280],
    ["M9", 420.072, 27.280],
    ["M9", 420.072, 31.280],
    ["M9", 410.472, 115.280],
    ["M9", 410.472, 119.280],
    ["M9", 410.472, 123.280],
    ["M9", 410.472, 127.280],
    ["M9", 410.472, 131.280],
    ["M9", 420.072, 115.280],
    ["M9", 420.072, 119.280],
    ["M9", 420.072, 123.280],
    ["M9", 420.072, 127.280],
    ["M9", 420.072, 131.280],
    ["M9", 460.472, 65.280],
    ["M9", 460.472, 69.280],
    ["M9", 460.472, 73.280],
    ["M9", 460.472, 77.280],
    ["M9", 460.472, 81.280],
    ["M9", 470.072, 65.280],
    ["M9", 470.072, 69.280],
    ["M9", 470.072, 73.280],
    ["M9", 470.072, 77.280],
    ["M9", 470.072, 81.280],
    ["M9", 460.472, 165.280],
    ["M9", 460.472, 169.280],
    ["M9", 460.472, 173.280],
    ["M9", 460.472, 177.280],
    ["M9", 460.472, 181.280],
    ["M9", 470.072, 165.280],
    ["M9", 470.072, 169.280],
    ["M9", 470.072, 173.280],
    ["M9", 470.072, 177.280],
    ["M9", 470.072, 181.280],
    ["M9", 510.472, 15.280],
    ["M9", 510.472, 19.280],
    ["M9", 510.472, 23.280],
    ["M9", 510.472, 27.280],
    ["M9", 510.472, 31.280],
    ["M9", 520.072, 15.280],
    ["M9", 520.072, 19.280],
    ["M9", 520.072, 23.280],
    ["M9", 520.072, 27.280],
    ["M9", 520.072, 31.280],
    ["M9", 510.472, 115.280],
    ["M9", 510.472, 119.280],
    ["M9", 510.472, 123.280],
    ["M9", 510.472, 127.280],
    ["M9", 510.472, 131.280],
    ["M9", 520.072, 115.280],
    ["M9", 520.072, 119.280],
    ["M9", 520.072, 123.280],
    ["M9", 520.072, 127.280],
    ["M9", 520.072, 131.280],
]
sources.VSS = [
    ["M9", 5.672, 65.280],
    ["M9", 5.672, 69.280],
    ["M9", 5.672, 73.280],
    ["M9", 5.672, 77.280],
    ["M9", 5.672, 81.280],
    ["M9", 15.272, 65.280],
    ["M9", 15.272, 69.280],
    ["M9", 15.272, 73.280],
    ["M9", 15.272, 77.280],
    ["M9", 15.272, 81.280],
    ["M9", 5.672, 165.280],
    ["M9", 5.672, 169.280],
    ["M9", 5.672, 173.280],
    ["M9", 5.672, 177.280],
    ["M9", 5.672, 181.280],
    ["M9", 15.272, 165.280],
    ["M9", 15.272, 169.280],
    ["M9", 15.272, 173.280],
    ["M9", 15.272, 177.280],
    ["M9", 15.272, 181.280],
    ["M9", 55.672, 15.280],
    ["M9", 55.672, 19.280],
    ["M9", 55.672, 23.280],
    ["M9", 55.672, 27.280],
    ["M9", 55.672, 31.280],
    ["M9", 65.272, 15.280],
    ["M9", 65.272, 19.280],
    ["M9", 65.272, 23.280],
    ["M9", 65.272, 27.280],
    ["M9", 65.272, 31.280],
    ["M9", 55.672, 115.280],
    ["M9", 55.672, 119.280],
    ["M9", 55.672, 123.280],
    ["M9", 55.672, 127.280],
    ["M9", 55.672, 131.280],
    ["M9", 65.272, 115.280],
    ["M9", 65.272, 119.280],
    ["M9", 65.272, 123.280],
    ["M9", 65.272, 127.280],
    ["M9", 65.272, 131.280],
    ["M9", 105.672, 65.280],
    ["M9", 105.672, 69.280],
    ["M9", 105.672, 73.280],
    ["M9", 105.672, 77.280],
    ["M9", 105.672, 81.280],
    ["M9", 115.272, 65.280],
    ["M9", 115.272, 69.280],
    ["M9", 115.272, 73.280],
    ["M9", 115.272, 77.280],
    ["M9", 115.272, 81.280],
    ["M9", 105.672, 165.280],
    ["M9", 105.672, 169.280],
    ["M9", 105.672, 173.280],
    ["M9", 105.672, 177.280],
    ["M9", 105.672, 181.280],
    ["M9", 115.272, 165.280],
    ["M9", 115.272, 169.280],
    ["M9", 115.272, 173.280],
    ["M9", 115.272, 177.280],
    ["M9", 115.272, 181.280],
    ["M9", 155.672, 15.280],
    ["M9", 155.672, 19.280],
    ["M9", 155.672, 23.280],
    ["M9", 155.672, 27.280],
    ["M9", 155.672, 31.280],
    ["M9", 165.272, 15.280],
    ["M9", 165.272, 19.280],
    ["M9", 165.272, 23.280],
    ["M9", 165.272, 27.280],
    ["M9", 165.272, 31.280],
    ["M9", 155.672, 115.280],
    ["M9", 155.672, 119.280],
    ["M9", 155.672, 123.280],
    ["M9", 155.672, 127.280],
    ["M9", 155.672, 131.280],
    ["M9", 165.272, 115.280],
    ["M9", 165.272, 119.280],
    ["M9", 165.272, 123.280],
    ["M9", 165.272, 127.280],
    ["M9", 165.272, 131.280],
    ["M9", 205.672, 65.280],
    ["M9", 205.672, 69.280],
    ["M9", 205.672, 73.280],
    ["M9", 205.672, 77.280],
    ["M9", 205.672, 81.280],
    ["M9", 215.272, 65.280],
    ["M9", 215.272, 69.280],
    ["M9", 215.272, 73.280],
    ["M9", 215.272, 77.280],
    ["M9", 215.272, 81.280],
    ["M9", 205.672, 165.280],
    ["M9", 205.672, 169.280],
    ["M9", 205.672, 173.280],
    ["M9", 205.672, 177.280],
    ["M9", 205.672, 181.280],
    ["M9", 215.272, 165.280],
    ["M9", 215.272, 169.280],
    ["M9", 215.272, 173.280],
    ["M9", 215.272, 177.280],
    ["M9", 215.272, 181.280],
    ["M9", 255.672, 15.280],
    ["M9", 255.672, 19.280],
    ["M9", 255.672, 23.280],
    ["M9", 255.672, 27.280],
    ["M9", 255.672, 31.280],
    ["M9", 265.272, 15.280],
    ["M9", 265.272, 19.280],
    ["M9", 265.272, 23.280],
    ["M9", 265.272, 27.280],
    ["M9", 265.272, 31.280],
    ["M9", 255.672, 115.280],
    ["M9", 255.672, 119.280],
    ["M9", 255.672, 123.280],
    ["M9", 255.672, 127.280],
    ["M9", 255.672, 131.280],
    ["M9", 265.272, 115.280],
    ["M9", 265.272, 119.280],
    ["M9", 265.272, 123.280],
    ["M9", 265.272, 127.280],
    ["M9", 265.272, 131.280],
    ["M9", 305.672, 65.280],
    ["M9", 305.672, 69.280],
    ["M9", 305.672, 73.280],
    ["M9", 305.672, 77.280],
    ["M9", 305.672, 81.280],
    ["M9", 315.272, 65.280],
    ["M9", 315.272, 69.280],
    ["M9", 315.272, 73.280],
    ["M9", 315.272, 77.280],
    ["M9", 315.272, 81.280],
    ["M9", 305.672, 165.280],
    ["M9", 305.672, 169.280],
    ["M9", 305.672, 173.280],
    ["M9", 305.672, 177.280],
    ["M9", 305.672, 181.280],
    ["M9", 315.272, 165.280],
    ["M9", 315.272, 169.280],
    ["M9", 315.272, 173.280],
    ["M9", 315.272, 177.280],
    ["M9", 315.272, 181.280],
    ["M9", 355.672, 15.280],
    ["M9", 355.672, 19.280],
    ["M9", 355.672, 23.280],
    ["M9", 355.672, 27.280],
    ["M9", 355.672, 31.280],
    ["M9", 365.272, 15.280],
    ["M9", 365.272, 19.280],
    ["M9", 365.272, 23.280],
    ["M9", 365.272, 27.280],
    ["M9", 365.272, 31.280],
    ["M9", 355.672, 115.280],
    ["M9", 355.672, 119.280],
    ["M9", 355.672, 123.280],
    ["M9", 355.672, 127.280],
    ["M9", 355.672, 131.280],
    ["M9", 365.272, 115.280],
    ["M9", 365.272, 119.280],
    ["M9", 365.272, 123.280],
    ["M9", 365.272, 127.280],
    ["M9", 365.272, 131.280],
    ["M9", 405.672, 65.280],
    ["M9", 405.672, 69.280],
    ["M9", 405.672, 73.280],
    ["M9", 405.672, 77.280],
    ["M9", 405.672, 81.280],
    ["M9", 415.272, 65.280],
    ["M9", 415.272, 69.280],
    ["M9", 415.272, 73.280],
    ["M9", 415.272, 77.280],
    ["M9", 415.272, 81.280],
    ["M9", 405.672, 165.280],
    ["M9", 405.672, 169.280],
    ["M9", 405.672, 173.280],
    ["M9", 405.672, 177.280],
    ["M9", 405.672, 181.280],
    ["M9", 415.272, 165.280],
    ["M9", 415.272, 169.280],
    ["M9", 415.272, 173.280],
    ["M9", 415.272, 177.280],
    ["M9", 415.272, 181.280],
    ["M9", 455.672, 15.280],
    ["M9", 455.672, 19.280],
    ["M9", 455.672, 23.280],
    ["M9", 455.672, 27.280],
    ["M9", 455.672, 31.280],
    ["M9", 465.272, 15.280],
    ["M9", 465.272, 19.280],
    ["M9", 465.272, 23.280],
    ["M9", 465.272, 27.280],
    ["M9", 465.272, 31.280],
    ["M9", 455.672, 115.280],
    ["M9", 455.672, 119.280],
    ["M9", 455.672, 123.280],
    ["M9", 455.672, 127.280],
    ["M9", 455.672, 131.280],
    ["M9", 465.272, 115.280],
    ["M9", 465.272, 119.280],
    ["M9", 465.272, 123.280],
    ["M9", 465.272, 127.280],
    ["M9", 465.272, 131.280],
    ["M9", 505.672, 65.280],
    ["M9", 505.672, 69.280],
    ["M9", 505.672, 73.280],
    ["M9", 505.672, 77.280],
    ["M9", 505.672, 81.280],
    ["M9", 515.272, 65.280],
    ["M9", 515.272, 69.280],
    ["M9", 515.272, 73.280],
    ["M9", 515.272, 77.280],
    ["M9", 515.272, 81.280],
    ["M9", 505.672, 165.280],
    ["M9", 505.672, 169.280],
    ["M9", 505.672, 173.280],
    ["M9", 505.672, 177.280],
    ["M9", 505.672, 181.280],
    ["M9", 515.272, 165.280],
    ["M9", 515.272, 169.280],
    ["M9", 515.272, 173.280],
    ["M9", 515.272, 177.280],
    ["M9", 515.272, 181.280],
]
