# Written by flow/top/bumps.py from the top's floorplan (make power-sources-top)
# Bump feed points on the M9 straps, 16 um pads, 50 um apart on each rail
[power.sources]
VDD = [["M9", 12.600, 9.477], ["M9", 12.600, 14.810], ["M9", 12.600, 20.143], ["M9", 4.600, 9.477], ["M9", 4.600, 14.810], ["M9", 4.600, 20.143], ["M9", 60.600, 9.477], ["M9", 60.600, 14.810], ["M9", 60.600, 20.143], ["M9", 52.600, 9.477], ["M9", 52.600, 14.810], ["M9", 52.600, 20.143], ["M9", 116.600, 9.477], ["M9", 116.600, 14.810], ["M9", 116.600, 20.143], ["M9", 108.600, 9.477], ["M9", 108.600, 14.810], ["M9", 108.600, 20.143], ["M9", 100.600, 9.477], ["M9", 100.600, 14.810], ["M9", 100.600, 20.143], ["M9", 164.600, 9.477], ["M9", 164.600, 14.810], ["M9", 164.600, 20.143], ["M9", 156.600, 9.477], ["M9", 156.600, 14.810], ["M9", 156.600, 20.143], ["M9", 212.600, 9.477], ["M9", 212.600, 14.810], ["M9", 212.600, 20.143], ["M9", 204.600, 9.477], ["M9", 204.600, 14.810], ["M9", 204.600, 20.143], ["M9", 260.600, 9.477], ["M9", 260.600, 14.810], ["M9", 260.600, 20.143], ["M9", 252.600, 9.477], ["M9", 252.600, 14.810], ["M9", 252.600, 20.143], ["M9", 12.600, 59.477], ["M9", 12.600, 64.810], ["M9", 12.600, 70.143], ["M9", 4.600, 59.477], ["M9", 4.600, 64.810], ["M9", 4.600, 70.143], ["M9", 60.600, 59.477], ["M9", 60.600, 64.810], ["M9", 60.600, 70.143], ["M9", 52.600, 59.477], ["M9", 52.600, 64.810], ["M9", 52.600, 70.143], ["M9", 116.600, 59.477], ["M9", 116.600, 64.810], ["M9", 116.600, 70.143], ["M9", 108.600, 59.477], ["M9", 108.600, 64.810], ["M9", 108.600, 70.143], ["M9", 100.600, 59.477], ["M9", 100.600, 64.810], ["M9", 100.600, 70.143], ["M9", 164.600, 59.477], ["M9", 164.600, 64.810], ["M9", 164.600, 70.143], ["M9", 156.600, 59.477], ["M9", 156.600, 64.810], ["M9", 156.600, 70.143], ["M9", 212.600, 59.477], ["M9", 212.600, 64.810], ["M9", 212.600, 70.143], ["M9", 204.600, 59.477], ["M9", 204.600, 64.810], ["M9", 204.600, 70.143], ["M9", 260.600, 59.477], ["M9", 260.600, 64.810], ["M9", 260.600, 70.143], ["M9", 252.600, 59.477], ["M9", 252.600, 64.810], ["M9", 252.600, 70.143], ["M9", 12.600, 109.477], ["M9", 12.600, 114.810], ["M9", 12.600, 120.143], ["M9", 4.600, 109.477], ["M9", 4.600, 114.810], ["M9", 4.600, 120.143], ["M9", 60.600, 109.477], ["M9", 60.600, 114.810], ["M9", 60.600, 120.143], ["M9", 52.600, 109.477], ["M9", 52.600, 114.810], ["M9", 52.600, 120.143], ["M9", 116.600, 109.477], ["M9", 116.600, 114.810], ["M9", 116.600, 120.143], ["M9", 108.600, 109.477], ["M9", 108.600, 114.810], ["M9", 108.600, 120.143], ["M9", 100.600, 109.477], ["M9", 100.600, 114.810], ["M9", 100.600, 120.143], ["M9", 164.600, 109.477], ["M9", 164.600, 114.810], ["M9", 164.600, 120.143], ["M9", 156.600, 109.477], ["M9", 156.600, 114.810], ["M9", 156.600, 120.143], ["M9", 212.600, 109.477], ["M9", 212.600, 114.810], ["M9", 212.600, 120.143], ["M9", 204.600, 109.477], ["M9", 204.600, 114.810], ["M9", 204.600, 120.143], ["M9", 260.600, 109.477], ["M9", 260.600, 114.810], ["M9", 260.600, 120.143], ["M9", 252.600, 109.477], ["M9", 252.600, 114.810], ["M9", 252.600, 120.143], ["M9", 12.600, 159.477], ["M9", 12.600, 164.810], ["M9", 12.600, 170.143], ["M9", 4.600, 159.477], ["M9", 4.600, 164.810], ["M9", 4.600, 170.143], ["M9", 60.600, 159.477], ["M9", 60.600, 164.810], ["M9", 60.600, 170.143], ["M9", 52.600, 159.477], ["M9", 52.600, 164.810], ["M9", 52.600, 170.143], ["M9", 116.600, 159.477], ["M9", 116.600, 164.810], ["M9", 116.600, 170.143], ["M9", 108.600, 159.477], ["M9", 108.600, 164.810], ["M9", 108.600, 170.143], ["M9", 100.600, 159.477], ["M9", 100.600, 164.810], ["M9", 100.600, 170.143], ["M9", 164.600, 159.477], ["M9", 164.600, 164.810], ["M9", 164.600, 170.143], ["M9", 156.600, 159.477], ["M9", 156.600, 164.810], ["M9", 156.600, 170.143], ["M9", 212.600, 159.477], ["M9", 212.600, 164.810], ["M9", 212.600, 170.143], ["M9", 204.600, 159.477], ["M9", 204.600, 164.810], ["M9", 204.600, 170.143], ["M9", 260.600, 159.477], ["M9", 260.600, 164.810], ["M9", 260.600, 170.143], ["M9", 252.600, 159.477], ["M9", 252.600, 164.810], ["M9", 252.600, 170.143], ["M9", 12.600, 209.477], ["M9", 12.600, 214.810], ["M9", 12.600, 220.143], ["M9", 4.600, 209.477], ["M9", 4.600, 214.810], ["M9", 4.600, 220.143], ["M9", 60.600, 209.477], ["M9", 60.600, 214.810], ["M9", 60.600, 220.143], ["M9", 52.600, 209.477], ["M9", 52.600, 214.810], ["M9", 52.600, 220.143], ["M9", 116.600, 209.477], ["M9", 116.600, 214.810], ["M9", 116.600, 220.143], ["M9", 108.600, 209.477], ["M9", 108.600, 214.810], ["M9", 108.600, 220.143], ["M9", 100.600, 209.477], ["M9", 100.600, 214.810], ["M9", 100.600, 220.143], ["M9", 164.600, 209.477], ["M9", 164.600, 214.810], ["M9", 164.600, 220.143], ["M9", 156.600, 209.477], ["M9", 156.600, 214.810], ["M9", 156.600, 220.143], ["M9", 212.600, 209.477], ["M9", 212.600, 214.810], ["M9", 212.600, 220.143], ["M9", 204.600, 209.477], ["M9", 204.600, 214.810], ["M9", 204.600, 220.143], ["M9", 260.600, 209.477], ["M9", 260.600, 214.810], ["M9", 260.600, 220.143], ["M9", 252.600, 209.477], ["M9", 252.600, 214.810], ["M9", 252.600, 220.143], ["M9", 12.600, 259.477], ["M9", 12.600, 264.810], ["M9", 12.600, 270.143], ["M9", 4.600, 259.477], ["M9", 4.600, 264.810], ["M9", 4.600, 270.143], ["M9", 60.600, 259.477], ["M9", 60.600, 264.810], ["M9", 60.600, 270.143], ["M9", 52.600, 259.477], ["M9", 52.600, 264.810], ["M9", 52.600, 270.143], ["M9", 116.600, 259.477], ["M9", 116.600, 264.810], ["M9", 116.600, 270.143], ["M9", 108.600, 259.477], ["M9", 108.600, 264.810], ["M9", 108.600, 270.143], ["M9", 100.600, 259.477], ["M9", 100.600, 264.810], ["M9", 100.600, 270.143], ["M9", 164.600, 259.477], ["M9", 164.600, 264.810], ["M9", 164.600, 270.143], ["M9", 156.600, 259.477], ["M9", 156.600, 264.810], ["M9", 156.600, 270.143], ["M9", 212.600, 259.477], ["M9", 212.600, 264.810], ["M9", 212.600, 270.143], ["M9", 204.600, 259.477], ["M9", 204.600, 264.810], ["M9", 204.600, 270.143], ["M9", 260.600, 259.477], ["M9", 260.600, 264.810], ["M9", 260.600, 270.143], ["M9", 252.600, 259.477], ["M9", 252.600, 264.810], ["M9", 252.600, 270.143], ["M9", 12.600, 309.477], ["M9", 12.600, 314.810], ["M9", 12.600, 320.143], ["M9", 4.600, 309.477], ["M9", 4.600, 314.810], ["M9", 4.600, 320.143], ["M9", 60.600, 309.477], ["M9", 60.600, 314.810], ["M9", 60.600, 320.143], ["M9", 52.600, 309.477], ["M9", 52.600, 314.810], ["M9", 52.600, 320.143], ["M9", 116.600, 309.477], ["M9", 116.600, 314.810], ["M9", 116.600, 320.143], ["M9", 108.600, 309.477], ["M9", 108.600, 314.810], ["M9", 108.600, 320.143], ["M9", 100.600, 309.477], ["M9", 100.600, 314.810], ["M9", 100.600, 320.143], ["M9", 164.600, 309.477], ["M9", 164.600, 314.810], ["M9", 164.600, 320.143], ["M9", 156.600, 309.477], ["M9", 156.600, 314.810], ["M9", 156.600, 320.143], ["M9", 212.600, 309.477], ["M9", 212.600, 314.810], ["M9", 212.600, 320.143], ["M9", 204.600, 309.477], ["M9", 204.600, 314.810], ["M9", 204.600, 320.143], ["M9", 260.600, 309.477], ["M9", 260.600, 314.810], ["M9", 260.600, 320.143], ["M9", 252.600, 309.477], ["M9", 252.600, 314.810], ["M9", 252.600, 320.143], ["M9", 12.600, 359.477], ["M9", 12.600, 364.810], ["M9", 12.600, 370.143], ["M9", 4.600, 359.477], ["M9", 4.600, 364.810], ["M9", 4.600, 370.143], ["M9", 60.600, 359.477], ["M9", 60.600, 364.810], ["M9", 60.600, 370.143], ["M9", 52.600, 359.477], ["M9", 52.600, 364.810], ["M9", 52.600, 370.143], ["M9", 116.600, 359.477], ["M9", 116.600, 364.810], ["M9", 116.600, 370.143], ["M9", 108.600, 359.477], ["M9", 108.600, 364.810], ["M9", 108.600, 370.143], ["M9", 100.600, 359.477], ["M9", 100.600, 364.810], ["M9", 100.600, 370.143], ["M9", 164.600, 359.477], ["M9", 164.600, 364.810], ["M9", 164.600, 370.143], ["M9", 156.600, 359.477], ["M9", 156.600, 364.810], ["M9", 156.600, 370.143], ["M9", 212.600, 359.477], ["M9", 212.600, 364.810], ["M9", 212.600, 370.143], ["M9", 204.600, 359.477], ["M9", 204.600, 364.810], ["M9", 204.600, 370.143], ["M9", 260.600, 359.477], ["M9", 260.600, 364.810], ["M9", 260.600, 370.143], ["M9", 252.600, 359.477], ["M9", 252.600, 364.810], ["M9", 252.600, 370.143]]
VSS = [["M9", 42.000, 9.477], ["M9", 42.000, 14.810], ["M9", 42.000, 20.143], ["M9", 34.000, 9.477], ["M9", 34.000, 14.810], ["M9", 34.000, 20.143], ["M9", 26.000, 9.477], ["M9", 26.000, 14.810], ["M9", 26.000, 20.143], ["M9", 90.000, 9.477], ["M9", 90.000, 14.810], ["M9", 90.000, 20.143], ["M9", 82.000, 9.477], ["M9", 82.000, 14.810], ["M9", 82.000, 20.143], ["M9", 138.000, 9.477], ["M9", 138.000, 14.810], ["M9", 138.000, 20.143], ["M9", 130.000, 9.477], ["M9", 130.000, 14.810], ["M9", 130.000, 20.143], ["M9", 186.000, 9.477], ["M9", 186.000, 14.810], ["M9", 186.000, 20.143], ["M9", 178.000, 9.477], ["M9", 178.000, 14.810], ["M9", 178.000, 20.143], ["M9", 242.000, 9.477], ["M9", 242.000, 14.810], ["M9", 242.000, 20.143], ["M9", 234.000, 9.477], ["M9", 234.000, 14.810], ["M9", 234.000, 20.143], ["M9", 226.000, 9.477], ["M9", 226.000, 14.810], ["M9", 226.000, 20.143], ["M9", 290.000, 9.477], ["M9", 290.000, 14.810], ["M9", 290.000, 20.143], ["M9", 282.000, 9.477], ["M9", 282.000, 14.810], ["M9", 282.000, 20.143], ["M9", 42.000, 59.477], ["M9", 42.000, 64.810], ["M9", 42.000, 70.143], ["M9", 34.000, 59.477], ["M9", 34.000, 64.810], ["M9", 34.000, 70.143], ["M9", 26.000, 59.477], ["M9", 26.000, 64.810], ["M9", 26.000, 70.143], ["M9", 90.000, 59.477], ["M9", 90.000, 64.810], ["M9", 90.000, 70.143], ["M9", 82.000, 59.477], ["M9", 82.000, 64.810], ["M9", 82.000, 70.143], ["M9", 138.000, 59.477], ["M9", 138.000, 64.810], ["M9", 138.000, 70.143], ["M9", 130.000, 59.477], ["M9", 130.000, 64.810], ["M9", 130.000, 70.143], ["M9", 186.000, 59.477], ["M9", 186.000, 64.810], ["M9", 186.000, 70.143], ["M9", 178.000, 59.477], ["M9", 178.000, 64.810], ["M9", 178.000, 70.143], ["M9", 242.000, 59.477], ["M9", 242.000, 64.810], ["M9", 242.000, 70.143], ["M9", 234.000, 59.477], ["M9", 234.000, 64.810], ["M9", 234.000, 70.143], ["M9", 226.000, 59.477], ["M9", 226.000, 64.810], ["M9", 226.000, 70.143], ["M9", 290.000, 59.477], ["M9", 290.000, 64.810], ["M9", 290.000, 70.143], ["M9", 282.000, 59.477], ["M9", 282.000, 64.810], ["M9", 282.000, 70.143], ["M9", 42.000, 109.477], ["M9", 42.000, 114.810], ["M9", 42.000, 120.143], ["M9", 34.000, 109.477], ["M9", 34.000, 114.810], ["M9", 34.000, 120.143], ["M9", 26.000, 109.477], ["M9", 26.000, 114.810], ["M9", 26.000, 120.143], ["M9", 90.000, 109.477], ["M9", 90.000, 114.810], ["M9", 90.000, 120.143], ["M9", 82.000, 109.477], ["M9", 82.000, 114.810], ["M9", 82.000, 120.143], ["M9", 138.000, 109.477], ["M9", 138.000, 114.810], ["M9", 138.000, 120.143], ["M9", 130.000, 109.477], ["M9", 130.000, 114.810], ["M9", 130.000, 120.143], ["M9", 186.000, 109.477], ["M9", 186.000, 114.810], ["M9", 186.000, 120.143], ["M9", 178.000, 109.477], ["M9", 178.000, 114.810], ["M9", 178.000, 120.143], ["M9", 242.000, 109.477], ["M9", 242.000, 114.810], ["M9", 242.000, 120.143], ["M9", 234.000, 109.477], ["M9", 234.000, 114.810], ["M9", 234.000, 120.143], ["M9", 226.000, 109.477], ["M9", 226.000, 114.810], ["M9", 226.000, 120.143], ["M9", 290.000, 109.477], ["M9", 290.000, 114.810], ["M9", 290.000, 120.143], ["M9", 282.000, 109.477], ["M9", 282.000, 114.810], ["M9", 282.000, 120.143], ["M9", 42.000, 159.477], ["M9", 42.000, 164.810], ["M9", 42.000, 170.143], ["M9", 34.000, 159.477], ["M9", 34.000, 164.810], ["M9", 34.000, 170.143], ["M9", 26.000, 159.477], ["M9", 26.000, 164.810], ["M9", 26.000, 170.143], ["M9", 90.000, 159.477], ["M9", 90.000, 164.810], ["M9", 90.000, 170.143], ["M9", 82.000, 159.477], ["M9", 82.000, 164.810], ["M9", 82.000, 170.143], ["M9", 138.000, 159.477], ["M9", 138.000, 164.810], ["M9", 138.000, 170.143], ["M9", 130.000, 159.477], ["M9", 130.000, 164.810], ["M9", 130.000, 170.143], ["M9", 186.000, 159.477], ["M9", 186.000, 164.810], ["M9", 186.000, 170.143], ["M9", 178.000, 159.477], ["M9", 178.000, 164.810], ["M9", 178.000, 170.143], ["M9", 242.000, 159.477], ["M9", 242.000, 164.810], ["M9", 242.000, 170.143], ["M9", 234.000, 159.477], ["M9", 234.000, 164.810], ["M9", 234.000, 170.143], ["M9", 226.000, 159.477], ["M9", 226.000, 164.810], ["M9", 226.000, 170.143], ["M9", 290.000, 159.477], ["M9", 290.000, 164.810], ["M9", 290.000, 170.143], ["M9", 282.000, 159.477], ["M9", 282.000, 164.810], ["M9", 282.000, 170.143], ["M9", 42.000, 209.477], ["M9", 42.000, 214.810], ["M9", 42.000, 220.143], ["M9", 34.000, 209.477], ["M9", 34.000, 214.810], ["M9", 34.000, 220.143], ["M9", 26.000, 209.477], ["M9", 26.000, 214.810], ["M9", 26.000, 220.143], ["M9", 90.000, 209.477], ["M9", 90.000, 214.810], ["M9", 90.000, 220.143], ["M9", 82.000, 209.477], ["M9", 82.000, 214.810], ["M9", 82.000, 220.143], ["M9", 138.000, 209.477], ["M9", 138.000, 214.810], ["M9", 138.000, 220.143], ["M9", 130.000, 209.477], ["M9", 130.000, 214.810], ["M9", 130.000, 220.143], ["M9", 186.000, 209.477], ["M9", 186.000, 214.810], ["M9", 186.000, 220.143], ["M9", 178.000, 209.477], ["M9", 178.000, 214.810], ["M9", 178.000, 220.143], ["M9", 242.000, 209.477], ["M9", 242.000, 214.810], ["M9", 242.000, 220.143], ["M9", 234.000, 209.477], ["M9", 234.000, 214.810], ["M9", 234.000, 220.143], ["M9", 226.000, 209.477], ["M9", 226.000, 214.810], ["M9", 226.000, 220.143], ["M9", 290.000, 209.477], ["M9", 290.000, 214.810], ["M9", 290.000, 220.143], ["M9", 282.000, 209.477], ["M9", 282.000, 214.810], ["M9", 282.000, 220.143], ["M9", 42.000, 259.477], ["M9", 42.000, 264.810], ["M9", 42.000, 270.143], ["M9", 34.000, 259.477], ["M9", 34.000, 264.810], ["M9", 34.000, 270.143], ["M9", 26.000, 259.477], ["M9", 26.000, 264.810], ["M9", 26.000, 270.143], ["M9", 90.000, 259.477], ["M9", 90.000, 264.810], ["M9", 90.000, 270.143], ["M9", 82.000, 259.477], ["M9", 82.000, 264.810], ["M9", 82.000, 270.143], ["M9", 138.000, 259.477], ["M9", 138.000, 264.810], ["M9", 138.000, 270.143], ["M9", 130.000, 259.477], ["M9", 130.000, 264.810], ["M9", 130.000, 270.143], ["M9", 186.000, 259.477], ["M9", 186.000, 264.810], ["M9", 186.000, 270.143], ["M9", 178.000, 259.477], ["M9", 178.000, 264.810], ["M9", 178.000, 270.143], ["M9", 242.000, 259.477], ["M9", 242.000, 264.810], ["M9", 242.000, 270.143], ["M9", 234.000, 259.477], ["M9", 234.000, 264.810], ["M9", 234.000, 270.143], ["M9", 226.000, 259.477], ["M9", 226.000, 264.810], ["M9", 226.000, 270.143], ["M9", 290.000, 259.477], ["M9", 290.000, 264.810], ["M9", 290.000, 270.143], ["M9", 282.000, 259.477], ["M9", 282.000, 264.810], ["M9", 282.000, 270.143], ["M9", 42.000, 309.477], ["M9", 42.000, 314.810], ["M9", 42.000, 320.143], ["M9", 34.000, 309.477], ["M9", 34.000, 314.810], ["M9", 34.000, 320.143], ["M9", 26.000, 309.477], ["M9", 26.000, 314.810], ["M9", 26.000, 320.143], ["M9", 90.000, 309.477], ["M9", 90.000, 314.810], ["M9", 90.000, 320.143], ["M9", 82.000, 309.477], ["M9", 82.000, 314.810], ["M9", 82.000, 320.143], ["M9", 138.000, 309.477], ["M9", 138.000, 314.810], ["M9", 138.000, 320.143], ["M9", 130.000, 309.477], ["M9", 130.000, 314.810], ["M9", 130.000, 320.143], ["M9", 186.000, 309.477], ["M9", 186.000, 314.810], ["M9", 186.000, 320.143], ["M9", 178.000, 309.477], ["M9", 178.000, 314.810], ["M9", 178.000, 320.143], ["M9", 242.000, 309.477], ["M9", 242.000, 314.810], ["M9", 242.000, 320.143], ["M9", 234.000, 309.477], ["M9", 234.000, 314.810], ["M9", 234.000, 320.143], ["M9", 226.000, 309.477], ["M9", 226.000, 314.810], ["M9", 226.000, 320.143], ["M9", 290.000, 309.477], ["M9", 290.000, 314.810], ["M9", 290.000, 320.143], ["M9", 282.000, 309.477], ["M9", 282.000, 314.810], ["M9", 282.000, 320.143], ["M9", 42.000, 359.477], ["M9", 42.000, 364.810], ["M9", 42.000, 370.143], ["M9", 34.000, 359.477], ["M9", 34.000, 364.810], ["M9", 34.000, 370.143], ["M9", 26.000, 359.477], ["M9", 26.000, 364.810], ["M9", 26.000, 370.143], ["M9", 90.000, 359.477], ["M9", 90.000, 364.810], ["M9", 90.000, 370.143], ["M9", 82.000, 359.477], ["M9", 82.000, 364.810], ["M9", 82.000, 370.143], ["M9", 138.000, 359.477], ["M9", 138.000, 364.810], ["M9", 138.000, 370.143], ["M9", 130.000, 359.477], ["M9", 130.000, 364.810], ["M9", 130.000, 370.143], ["M9", 186.000, 359.477], ["M9", 186.000, 364.810], ["M9", 186.000, 370.143], ["M9", 178.000, 359.477], ["M9", 178.000, 364.810], ["M9", 178.000, 370.143], ["M9", 242.000, 359.477], ["M9", 242.000, 364.810], ["M9", 242.000, 370.143], ["M9", 234.000, 359.477], ["M9", 234.000, 364.810], ["M9", 234.000, 370.143], ["M9", 226.000, 359.477], ["M9", 226.000, 364.810], ["M9", 226.000, 370.143], ["M9", 290.000, 359.477], ["M9", 290.000, 364.810], ["M9", 290.000, 370.143], ["M9", 282.000, 359.477], ["M9", 282.000, 364.810], ["M9", 282.000, 370.143]]
