# Written by flow/top/bumps.py from the top's floorplan (make power-sources-top)
# Bump feed points on the M9 straps, 16 um pads, 50 um apart on each rail
[power.sources]
VDD = [["M9", 12.600, 9.477], ["M9", 12.600, 14.810], ["M9", 12.600, 20.143], ["M9", 4.600, 9.477], ["M9", 4.600, 14.810], ["M9", 4.600, 20.143], ["M9", 60.600, 9.477], ["M9", 60.600, 14.810], ["M9", 60.600, 20.143], ["M9", 52.600, 9.477], ["M9", 52.600, 14.810], ["M9", 52.600, 20.143], ["M9", 116.600, 9.477], ["M9", 116.600, 14.810], ["M9", 116.600, 20.143], ["M9", 108.600, 9.477], ["M9", 108.600, 14.810], ["M9", 108.600, 20.143], ["M9", 100.600, 9.477], ["M9", 100.600, 14.810], ["M9", 100.600, 20.143], ["M9", 164.600, 9.477], ["M9", 164.600, 14.810], ["M9", 164.600, 20.143], ["M9", 156.600, 9.477], ["M9", 156.600, 14.810], ["M9", 156.600, 20.143], ["M9", 212.600, 9.477], ["M9", 212.600, 14.810], ["M9", 212.600, 20.143], ["M9", 204.600, 9.477], ["M9", 204.600, 14.810], ["M9", 204.600, 20.143], ["M9", 260.600, 9.477], ["M9", 260.600, 14.810], ["M9", 260.600, 20.143], ["M9", 252.600, 9.477], ["M9", 252.600, 14.810], ["M9", 252.600, 20.143], ["M9", 36.600, 59.477], ["M9", 36.600, 64.810], ["M9", 36.600, 70.143], ["M9", 28.600, 59.477], ["M9", 28.600, 64.810], ["M9", 28.600, 70.143], ["M9", 84.600, 59.477], ["M9", 84.600, 64.810], ["M9", 84.600, 70.143], ["M9", 76.600, 59.477], ["M9", 76.600, 64.810], ["M9", 76.600, 70.143], ["M9", 140.600, 59.477], ["M9", 140.600, 64.810], ["M9", 140.600, 70.143], ["M9", 132.600, 59.477], ["M9", 132.600, 64.810], ["M9", 132.600, 70.143], ["M9", 188.600, 59.477], ["M9", 188.600, 64.810], ["M9", 188.600, 70.143], ["M9", 180.600, 59.477], ["M9", 180.600, 64.810], ["M9", 180.600, 70.143], ["M9", 236.600, 59.477], ["M9", 236.600, 64.810], ["M9", 236.600, 70.143], ["M9", 228.600, 59.477], ["M9", 228.600, 64.810], ["M9", 228.600, 70.143], ["M9", 284.600, 59.477], ["M9", 284.600, 64.810], ["M9", 284.600, 70.143], ["M9", 276.600, 59.477], ["M9", 276.600, 64.810], ["M9", 276.600, 70.143], ["M9", 12.600, 109.477], ["M9", 12.600, 114.810], ["M9", 12.600, 120.143], ["M9", 4.600, 109.477], ["M9", 4.600, 114.810], ["M9", 4.600, 120.143], ["M9", 60.600, 109.477], ["M9", 60.600, 114.810], ["M9", 60.600, 120.143], ["M9", 52.600, 109.477], ["M9", 52.600, 114.810], ["M9", 52.600, 120.143], ["M9", 116.600, 109.477], ["M9", 116.600, 114.810], ["M9", 116.600, 120.143], ["M9", 108.600, 109.477], ["M9", 108.600, 114.810], ["M9", 108.600, 120.143], ["M9", 100.600, 109.477], ["M9", 100.600, 114.810], ["M9", 100.600, 120.143], ["M9", 164.600, 109.477], ["M9", 164.600, 114.810], ["M9", 164.600, 120.143], ["M9", 156.600, 109.477], ["M9", 156.600, 114.810], ["M9", 156.600, 120.143], ["M9", 212.600, 109.477], ["M9", 212.600, 114.810], ["M9", 212.600, 120.143], ["M9", 204.600, 109.477], ["M9", 204.600, 114.810], ["M9", 204.600, 120.143], ["M9", 260.600, 109.477], ["M9", 260.600, 114.810], ["M9", 260.600, 120.143], ["M9", 252.600, 109.477], ["M9", 252.600, 114.810], ["M9", 252.600, 120.143], ["M9", 36.600, 159.477], ["M9", 36.600, 164.810], ["M9", 36.600, 170.143], ["M9", 28.600, 159.477], ["M9", 28.600, 164.810], ["M9", 28.600, 170.143], ["M9", 84.600, 159.477], ["M9", 84.600, 164.810], ["M9", 84.600, 170.143], ["M9", 76.600, 159.477], ["M9", 76.600, 164.810], ["M9", 76.600, 170.143], ["M9", 140.600, 159.477], ["M9", 140.600, 164.810], ["M9", 140.600, 170.143], ["M9", 132.600, 159.477], ["M9", 132.600, 164.810], ["M9", 132.600, 170.143], ["M9", 188.600, 159.477], ["M9", 188.600, 164.810], ["M9", 188.600, 170.143], ["M9", 180.600, 159.477], ["M9", 180.600, 164.810], ["M9", 180.600, 170.143], ["M9", 236.600, 159.477], ["M9", 236.600, 164.810], ["M9", 236.600, 170.143], ["M9", 228.600, 159.477], ["M9", 228.600, 164.810], ["M9", 228.600, 170.143], ["M9", 284.600, 159.477], ["M9", 284.600, 164.810], ["M9", 284.600, 170.143], ["M9", 276.600, 159.477], ["M9", 276.600, 164.810], ["M9", 276.600, 170.143], ["M9", 12.600, 209.477], ["M9", 12.600, 214.810], ["M9", 12.600, 220.143], ["M9", 4.600, 209.477], ["M9", 4.600, 214.810], ["M9", 4.600, 220.143], ["M9", 60.600, 209.477], ["M9", 60.600, 214.810], ["M9", 60.600, 220.143], ["M9", 52.600, 209.477], ["M9", 52.600, 214.810], ["M9", 52.600, 220.143], ["M9", 116.600, 209.477], ["M9", 116.600, 214.810], ["M9", 116.600, 220.143], ["M9", 108.600, 209.477], ["M9", 108.600, 214.810], ["M9", 108.600, 220.143], ["M9", 100.600, 209.477], ["M9", 100.600, 214.810], ["M9", 100.600, 220.143], ["M9", 164.600, 209.477], ["M9", 164.600, 214.810], ["M9", 164.600, 220.143], ["M9", 156.600, 209.477], ["M9", 156.600, 214.810], ["M9", 156.600, 220.143], ["M9", 212.600, 209.477], ["M9", 212.600, 214.810], ["M9", 212.600, 220.143], ["M9", 204.600, 209.477], ["M9", 204.600, 214.810], ["M9", 204.600, 220.143], ["M9", 260.600, 209.477], ["M9", 260.600, 214.810], ["M9", 260.600, 220.143], ["M9", 252.600, 209.477], ["M9", 252.600, 214.810], ["M9", 252.600, 220.143], ["M9", 36.600, 259.477], ["M9", 36.600, 264.810], ["M9", 36.600, 270.143], ["M9", 28.600, 259.477], ["M9", 28.600, 264.810], ["M9", 28.600, 270.143], ["M9", 84.600, 259.477], ["M9", 84.600, 264.810], ["M9", 84.600, 270.143], ["M9", 76.600, 259.477], ["M9", 76.600, 264.810], ["M9", 76.600, 270.143], ["M9", 140.600, 259.477], ["M9", 140.600, 264.810], ["M9", 140.600, 270.143], ["M9", 132.600, 259.477], ["M9", 132.600, 264.810], ["M9", 132.600, 270.143], ["M9", 188.600, 259.477], ["M9", 188.600, 264.810], ["M9", 188.600, 270.143], ["M9", 180.600, 259.477], ["M9", 180.600, 264.810], ["M9", 180.600, 270.143], ["M9", 236.600, 259.477], ["M9", 236.600, 264.810], ["M9", 236.600, 270.143], ["M9", 228.600, 259.477], ["M9", 228.600, 264.810], ["M9", 228.600, 270.143], ["M9", 284.600, 259.477], ["M9", 284.600, 264.810], ["M9", 284.600, 270.143], ["M9", 276.600, 259.477], ["M9", 276.600, 264.810], ["M9", 276.600, 270.143], ["M9", 12.600, 309.477], ["M9", 12.600, 314.810], ["M9", 12.600, 320.143], ["M9", 4.600, 309.477], ["M9", 4.600, 314.810], ["M9", 4.600, 320.143], ["M9", 60.600, 309.477], ["M9", 60.600, 314.810], ["M9", 60.600, 320.143], ["M9", 52.600, 309.477], ["M9", 52.600, 314.810], ["M9", 52.600, 320.143], ["M9", 116.600, 309.477], ["M9", 116.600, 314.810], ["M9", 116.600, 320.143], ["M9", 108.600, 309.477], ["M9", 108.600, 314.810], ["M9", 108.600, 320.143], ["M9", 100.600, 309.477], ["M9", 100.600, 314.810], ["M9", 100.600, 320.143], ["M9", 164.600, 309.477], ["M9", 164.600, 314.810], ["M9", 164.600, 320.143], ["M9", 156.600, 309.477], ["M9", 156.600, 314.810], ["M9", 156.600, 320.143], ["M9", 212.600, 309.477], ["M9", 212.600, 314.810], ["M9", 212.600, 320.143], ["M9", 204.600, 309.477], ["M9", 204.600, 314.810], ["M9", 204.600, 320.143], ["M9", 260.600, 309.477], ["M9", 260.600, 314.810], ["M9", 260.600, 320.143], ["M9", 252.600, 309.477], ["M9", 252.600, 314.810], ["M9", 252.600, 320.143], ["M9", 36.600, 359.477], ["M9", 36.600, 364.810], ["M9", 36.600, 370.143], ["M9", 28.600, 359.477], ["M9", 28.600, 364.810], ["M9", 28.600, 370.143], ["M9", 84.600, 359.477], ["M9", 84.600, 364.810], ["M9", 84.600, 370.143], ["M9", 76.600, 359.477], ["M9", 76.600, 364.810], ["M9", 76.600, 370.143], ["M9", 140.600, 359.477], ["M9", 140.600, 364.810], ["M9", 140.600, 370.143], ["M9", 132.600, 359.477], ["M9", 132.600, 364.810], ["M9", 132.600, 370.143], ["M9", 188.600, 359.477], ["M9", 188.600, 364.810], ["M9", 188.600, 370.143], ["M9", 180.600, 359.477], ["M9", 180.600, 364.810], ["M9", 180.600, 370.143], ["M9", 236.600, 359.477], ["M9", 236.600, 364.810], ["M9", 236.600, 370.143], ["M9", 228.600, 359.477], ["M9", 228.600, 364.810], ["M9", 228.600, 370.143], ["M9", 284.600, 359.477], ["M9", 284.600, 364.810], ["M9", 284.600, 370.143], ["M9", 276.600, 359.477], ["M9", 276.600, 364.810], ["M9", 276.600, 370.143]]
VSS = [["M9", 42.000, 9.477], ["M9", 42.000, 14.810], ["M9", 42.000, 20.143], ["M9", 34.000, 9.477], ["M9", 34.000, 14.810], ["M9", 34.000, 20.143], ["M9", 26.000, 9.477], ["M9", 26.000, 14.810], ["M9", 26.000, 20.143], ["M9", 90.000, 9.477], ["M9", 90.000, 14.810], ["M9", 90.000, 20.143], ["M9", 82.000, 9.477], ["M9", 82.000, 14.810], ["M9", 82.000, 20.143], ["M9", 138.000, 9.477], ["M9", 138.000, 14.810], ["M9", 138.000, 20.143], ["M9", 130.000, 9.477], ["M9", 130.000, 14.810], ["M9", 130.000, 20.143], ["M9", 186.000, 9.477], ["M9", 186.000, 14.810], ["M9", 186.000, 20.143], ["M9", 178.000, 9.477], ["M9", 178.000, 14.810], ["M9", 178.000, 20.143], ["M9", 242.000, 9.477], ["M9", 242.000, 14.810], ["M9", 242.000, 20.143], ["M9", 234.000, 9.477], ["M9", 234.000, 14.810], ["M9", 234.000, 20.143], ["M9", 226.000, 9.477], ["M9", 226.000, 14.810], ["M9", 226.000, 20.143], ["M9", 290.000, 9.477], ["M9", 290.000, 14.810], ["M9", 290.000, 20.143], ["M9", 282.000, 9.477], ["M9", 282.000, 14.810], ["M9", 282.000, 20.143], ["M9", 10.000, 59.477], ["M9", 10.000, 64.810], ["M9", 10.000, 70.143], ["M9", 2.000, 59.477], ["M9", 2.000, 64.810], ["M9", 2.000, 70.143], ["M9", 66.000, 59.477], ["M9", 66.000, 64.810], ["M9", 66.000, 70.143], ["M9", 58.000, 59.477], ["M9", 58.000, 64.810], ["M9", 58.000, 70.143], ["M9", 50.000, 59.477], ["M9", 50.000, 64.810], ["M9", 50.000, 70.143], ["M9", 114.000, 59.477], ["M9", 114.000, 64.810], ["M9", 114.000, 70.143], ["M9", 106.000, 59.477], ["M9", 106.000, 64.810], ["M9", 106.000, 70.143], ["M9", 162.000, 59.477], ["M9", 162.000, 64.810], ["M9", 162.000, 70.143], ["M9", 154.000, 59.477], ["M9", 154.000, 64.810], ["M9", 154.000, 70.143], ["M9", 210.000, 59.477], ["M9", 210.000, 64.810], ["M9", 210.000, 70.143], ["M9", 202.000, 59.477], ["M9", 202.000, 64.810], ["M9", 202.000, 70.143], ["M9", 266.000, 59.477], ["M9", 266.000, 64.810], ["M9", 266.000, 70.143], ["M9", 258.000, 59.477], ["M9", 258.000, 64.810], ["M9", 258.000, 70.143], ["M9", 250.000, 59.477], ["M9", 250.000, 64.810], ["M9", 250.000, 70.143], ["M9", 42.000, 109.477], ["M9", 42.000, 114.810], ["M9", 42.000, 120.143], ["M9", 34.000, 109.477], ["M9", 34.000, 114.810], ["M9", 34.000, 120.143], ["M9", 26.000, 109.477], ["M9", 26.000, 114.810], ["M9", 26.000, 120.143], ["M9", 90.000, 109.477], ["M9", 90.000, 114.810], ["M9", 90.000, 120.143], ["M9", 82.000, 109.477], ["M9", 82.000, 114.810], ["M9", 82.000, 120.143], ["M9", 138.000, 109.477], ["M9", 138.000, 114.810], ["M9", 138.000, 120.143], ["M9", 130.000, 109.477], ["M9", 130.000, 114.810], ["M9", 130.000, 120.143], ["M9", 186.000, 109.477], ["M9", 186.000, 114.810], ["M9", 186.000, 120.143], ["M9", 178.000, 109.477], ["M9", 178.000, 114.810], ["M9", 178.000, 120.143], ["M9", 242.000, 109.477], ["M9", 242.000, 114.810], ["M9", 242.000, 120.143], ["M9", 234.000, 109.477], ["M9", 234.000, 114.810], ["M9", 234.000, 120.143], ["M9", 226.000, 109.477], ["M9", 226.000, 114.810], ["M9", 226.000, 120.143], ["M9", 290.000, 109.477], ["M9", 290.000, 114.810], ["M9", 290.000, 120.143], ["M9", 282.000, 109.477], ["M9", 282.000, 114.810], ["M9", 282.000, 120.143], ["M9", 10.000, 159.477], ["M9", 10.000, 164.810], ["M9", 10.000, 170.143], ["M9", 2.000, 159.477], ["M9", 2.000, 164.810], ["M9", 2.000, 170.143], ["M9", 66.000, 159.477], ["M9", 66.000, 164.810], ["M9", 66.000, 170.143], ["M9", 58.000, 159.477], ["M9", 58.000, 164.810], ["M9", 58.000, 170.143], ["M9", 50.000, 159.477], ["M9", 50.000, 164.810], ["M9", 50.000, 170.143], ["M9", 114.000, 159.477], ["M9", 114.000, 164.810], ["M9", 114.000, 170.143], ["M9", 106.000, 159.477], ["M9", 106.000, 164.810], ["M9", 106.000, 170.143], ["M9", 162.000, 159.477], ["M9", 162.000, 164.810], ["M9", 162.000, 170.143], ["M9", 154.000, 159.477], ["M9", 154.000, 164.810], ["M9", 154.000, 170.143], ["M9", 210.000, 159.477], ["M9", 210.000, 164.810], ["M9", 210.000, 170.143], ["M9", 202.000, 159.477], ["M9", 202.000, 164.810], ["M9", 202.000, 170.143], ["M9", 266.000, 159.477], ["M9", 266.000, 164.810], ["M9", 266.000, 170.143], ["M9", 258.000, 159.477], ["M9", 258.000, 164.810], ["M9", 258.000, 170.143], ["M9", 250.000, 159.477], ["M9", 250.000, 164.810], ["M9", 250.000, 170.143], ["M9", 42.000, 209.477], ["M9", 42.000, 214.810], ["M9", 42.000, 220.143], ["M9", 34.000, 209.477], ["M9", 34.000, 214.810], ["M9", 34.000, 220.143], ["M9", 26.000, 209.477], ["M9", 26.000, 214.810], ["M9", 26.000, 220.143], ["M9", 90.000, 209.477], ["M9", 90.000, 214.810], ["M9", 90.000, 220.143], ["M9", 82.000, 209.477], ["M9", 82.000, 214.810], ["M9", 82.000, 220.143], ["M9", 138.000, 209.477], ["M9", 138.000, 214.810], ["M9", 138.000, 220.143], ["M9", 130.000, 209.477], ["M9", 130.000, 214.810], ["M9", 130.000, 220.143], ["M9", 186.000, 209.477], ["M9", 186.000, 214.810], ["M9", 186.000, 220.143], ["M9", 178.000, 209.477], ["M9", 178.000, 214.810], ["M9", 178.000, 220.143], ["M9", 242.000, 209.477], ["M9", 242.000, 214.810], ["M9", 242.000, 220.143], ["M9", 234.000, 209.477], ["M9", 234.000, 214.810], ["M9", 234.000, 220.143], ["M9", 226.000, 209.477], ["M9", 226.000, 214.810], ["M9", 226.000, 220.143], ["M9", 290.000, 209.477], ["M9", 290.000, 214.810], ["M9", 290.000, 220.143], ["M9", 282.000, 209.477], ["M9", 282.000, 214.810], ["M9", 282.000, 220.143], ["M9", 10.000, 259.477], ["M9", 10.000, 264.810], ["M9", 10.000, 270.143], ["M9", 2.000, 259.477], ["M9", 2.000, 264.810], ["M9", 2.000, 270.143], ["M9", 66.000, 259.477], ["M9", 66.000, 264.810], ["M9", 66.000, 270.143], ["M9", 58.000, 259.477], ["M9", 58.000, 264.810], ["M9", 58.000, 270.143], ["M9", 50.000, 259.477], ["M9", 50.000, 264.810], ["M9", 50.000, 270.143], ["M9", 114.000, 259.477], ["M9", 114.000, 264.810], ["M9", 114.000, 270.143], ["M9", 106.000, 259.477], ["M9", 106.000, 264.810], ["M9", 106.000, 270.143], ["M9", 162.000, 259.477], ["M9", 162.000, 264.810], ["M9", 162.000, 270.143], ["M9", 154.000, 259.477], ["M9", 154.000, 264.810], ["M9", 154.000, 270.143], ["M9", 210.000, 259.477], ["M9", 210.000, 264.810], ["M9", 210.000, 270.143], ["M9", 202.000, 259.477], ["M9", 202.000, 264.810], ["M9", 202.000, 270.143], ["M9", 266.000, 259.477], ["M9", 266.000, 264.810], ["M9", 266.000, 270.143], ["M9", 258.000, 259.477], ["M9", 258.000, 264.810], ["M9", 258.000, 270.143], ["M9", 250.000, 259.477], ["M9", 250.000, 264.810], ["M9", 250.000, 270.143], ["M9", 42.000, 309.477], ["M9", 42.000, 314.810], ["M9", 42.000, 320.143], ["M9", 34.000, 309.477], ["M9", 34.000, 314.810], ["M9", 34.000, 320.143], ["M9", 26.000, 309.477], ["M9", 26.000, 314.810], ["M9", 26.000, 320.143], ["M9", 90.000, 309.477], ["M9", 90.000, 314.810], ["M9", 90.000, 320.143], ["M9", 82.000, 309.477], ["M9", 82.000, 314.810], ["M9", 82.000, 320.143], ["M9", 138.000, 309.477], ["M9", 138.000, 314.810], ["M9", 138.000, 320.143], ["M9", 130.000, 309.477], ["M9", 130.000, 314.810], ["M9", 130.000, 320.143], ["M9", 186.000, 309.477], ["M9", 186.000, 314.810], ["M9", 186.000, 320.143], ["M9", 178.000, 309.477], ["M9", 178.000, 314.810], ["M9", 178.000, 320.143], ["M9", 242.000, 309.477], ["M9", 242.000, 314.810], ["M9", 242.000, 320.143], ["M9", 234.000, 309.477], ["M9", 234.000, 314.810], ["M9", 234.000, 320.143], ["M9", 226.000, 309.477], ["M9", 226.000, 314.810], ["M9", 226.000, 320.143], ["M9", 290.000, 309.477], ["M9", 290.000, 314.810], ["M9", 290.000, 320.143], ["M9", 282.000, 309.477], ["M9", 282.000, 314.810], ["M9", 282.000, 320.143], ["M9", 10.000, 359.477], ["M9", 10.000, 364.810], ["M9", 10.000, 370.143], ["M9", 2.000, 359.477], ["M9", 2.000, 364.810], ["M9", 2.000, 370.143], ["M9", 66.000, 359.477], ["M9", 66.000, 364.810], ["M9", 66.000, 370.143], ["M9", 58.000, 359.477], ["M9", 58.000, 364.810], ["M9", 58.000, 370.143], ["M9", 50.000, 359.477], ["M9", 50.000, 364.810], ["M9", 50.000, 370.143], ["M9", 114.000, 359.477], ["M9", 114.000, 364.810], ["M9", 114.000, 370.143], ["M9", 106.000, 359.477], ["M9", 106.000, 364.810], ["M9", 106.000, 370.143], ["M9", 162.000, 359.477], ["M9", 162.000, 364.810], ["M9", 162.000, 370.143], ["M9", 154.000, 359.477], ["M9", 154.000, 364.810], ["M9", 154.000, 370.143], ["M9", 210.000, 359.477], ["M9", 210.000, 364.810], ["M9", 210.000, 370.143], ["M9", 202.000, 359.477], ["M9", 202.000, 364.810], ["M9", 202.000, 370.143], ["M9", 266.000, 359.477], ["M9", 266.000, 364.810], ["M9", 266.000, 370.143], ["M9", 258.000, 359.477], ["M9", 258.000, 364.810], ["M9", 258.000, 370.143], ["M9", 250.000, 359.477], ["M9", 250.000, 364.810], ["M9", 250.000, 370.143]]
