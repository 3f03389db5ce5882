# woodstock_bdc.supply.toml: bump feed points on the M9 straps, in um
# (written by flow/woodstock_bdc/pdn.tcl)
[power]
sources.VDD = [["M9", 18.750, 19.000], ["M9", 18.750, 25.000], ["M9", 18.750, 31.000], ["M9", 31.250, 19.000], ["M9", 31.250, 25.000], ["M9", 31.250, 31.000], ["M9", 68.750, 19.000], ["M9", 68.750, 25.000], ["M9", 68.750, 31.000], ["M9", 81.250, 19.000], ["M9", 81.250, 25.000], ["M9", 81.250, 31.000], ["M9", 118.750, 19.000], ["M9", 118.750, 25.000], ["M9", 118.750, 31.000], ["M9", 131.250, 19.000], ["M9", 131.250, 25.000], ["M9", 131.250, 31.000], ["M9", 168.750, 19.000], ["M9", 168.750, 25.000], ["M9", 168.750, 31.000], ["M9", 181.250, 19.000], ["M9", 181.250, 25.000], ["M9", 181.250, 31.000], ["M9", 218.750, 19.000], ["M9", 218.750, 25.000], ["M9", 218.750, 31.000], ["M9", 231.250, 19.000], ["M9", 231.250, 25.000], ["M9", 231.250, 31.000], ["M9", 268.750, 19.000], ["M9", 268.750, 25.000], ["M9", 268.750, 31.000], ["M9", 281.250, 19.000], ["M9", 281.250, 25.000], ["M9", 281.250, 31.000], ["M9", 318.750, 19.000], ["M9", 318.750, 25.000], ["M9", 318.750, 31.000], ["M9", 331.250, 19.000], ["M9", 331.250, 25.000], ["M9", 331.250, 31.000], ["M9", 368.750, 19.000], ["M9", 368.750, 25.000], ["M9", 368.750, 31.000], ["M9", 381.250, 19.000], ["M9", 381.250, 25.000], ["M9", 381.250, 31.000], ["M9", 18.750, 69.000], ["M9", 18.750, 75.000], ["M9", 18.750, 81.000], ["M9", 31.250, 69.000], ["M9", 31.250, 75.000], ["M9", 31.250, 81.000], ["M9", 68.750, 69.000], ["M9", 68.750, 75.000], ["M9", 68.750, 81.000], ["M9", 81.250, 69.000], ["M9", 81.250, 75.000], ["M9", 81.250, 81.000], ["M9", 118.750, 69.000], ["M9", 118.750, 75.000], ["M9", 118.750, 81.000], ["M9", 131.250, 69.000], ["M9", 131.250, 75.000], ["M9", 131.250, 81.000], ["M9", 168.750, 69.000], ["M9", 168.750, 75.000], ["M9", 168.750, 81.000], ["M9", 181.250, 69.000], ["M9", 181.250, 75.000], ["M9", 181.250, 81.000], ["M9", 218.750, 69.000], ["M9", 218.750, 75.000], ["M9", 218.750, 81.000], ["M9", 231.250, 69.000], ["M9", 231.250, 75.000], ["M9", 231.250, 81.000], ["M9", 268.750, 69.000], ["M9", 268.750, 75.000], ["M9", 268.750, 81.000], ["M9", 281.250, 69.000], ["M9", 281.250, 75.000], ["M9", 281.250, 81.000], ["M9", 318.750, 69.000], ["M9", 318.750, 75.000], ["M9", 318.750, 81.000], ["M9", 331.250, 69.000], ["M9", 331.250, 75.000], ["M9", 331.250, 81.000], ["M9", 368.750, 69.000], ["M9", 368.750, 75.000], ["M9", 368.750, 81.000], ["M9", 381.250, 69.000], ["M9", 381.250, 75.000], ["M9", 381.250, 81.000], ["M9", 18.750, 119.000], ["M9", 18.750, 125.000], ["M9", 18.750, 131.000], ["M9", 31.250, 119.000], ["M9", 31.250, 125.000], ["M9", 31.250, 131.000], ["M9", 68.750, 119.000], ["M9", 68.750, 125.000], ["M9", 68.750, 131.000], ["M9", 81.250, 119.000], ["M9", 81.250, 125.000], ["M9", 81.250, 131.000], ["M9", 118.750, 119.000], ["M9", 118.750, 125.000], ["M9", 118.750, 131.000], ["M9", 131.250, 119.000], ["M9", 131.250, 125.000], ["M9", 131.250, 131.000], ["M9", 168.750, 119.000], ["M9", 168.750, 125.000], ["M9", 168.750, 131.000], ["M9", 181.250, 119.000], ["M9", 181.250, 125.000], ["M9", 181.250, 131.000], ["M9", 218.750, 119.000], ["M9", 218.750, 125.000], ["M9", 218.750, 131.000], ["M9", 231.250, 119.000], ["M9", 231.250, 125.000], ["M9", 231.250, 131.000], ["M9", 268.750, 119.000], ["M9", 268.750, 125.000], ["M9", 268.750, 131.000], ["M9", 281.250, 119.000], ["M9", 281.250, 125.000], ["M9", 281.250, 131.000], ["M9", 318.750, 119.000], ["M9", 318.750, 125.000], ["M9", 318.750, 131.000], ["M9", 331.250, 119.000], ["M9", 331.250, 125.000], ["M9", 331.250, 131.000], ["M9", 368.750, 119.000], ["M9", 368.750, 125.000], ["M9", 368.750, 131.000], ["M9", 381.250, 119.000], ["M9", 381.250, 125.000], ["M9", 381.250, 131.000], ["M9", 18.750, 169.000], ["M9", 18.750, 175.000], ["M9", 18.750, 181.000], ["M9", 31.250, 169.000], ["M9", 31.250, 175.000], ["M9", 31.250, 181.000], ["M9", 68.750, 169.000], ["M9", 68.750, 175.000], ["M9", 68.750, 181.000], ["M9", 81.250, 169.000], ["M9", 81.250, 175.000], ["M9", 81.250, 181.000], ["M9", 118.750, 169.000], ["M9", 118.750, 175.000], ["M9", 118.750, 181.000], ["M9", 131.250, 169.000], ["M9", 131.250, 175.000], ["M9", 131.250, 181.000], ["M9", 168.750, 169.000], ["M9", 168.750, 175.000], ["M9", 168.750, 181.000], ["M9", 181.250, 169.000], ["M9", 181.250, 175.000], ["M9", 181.250, 181.000], ["M9", 218.750, 169.000], ["M9", 218.750, 175.000], ["M9", 218.750, 181.000], ["M9", 231.250, 169.000], ["M9", 231.250, 175.000], ["M9", 231.250, 181.000], ["M9", 268.750, 169.000], ["M9", 268.750, 175.000], ["M9", 268.750, 181.000], ["M9", 281.250, 169.000], ["M9", 281.250, 175.000], ["M9", 281.250, 181.000], ["M9", 318.750, 169.000], ["M9", 318.750, 175.000], ["M9", 318.750, 181.000], ["M9", 331.250, 169.000], ["M9", 331.250, 175.000], ["M9", 331.250, 181.000], ["M9", 368.750, 169.000], ["M9", 368.750, 175.000], ["M9", 368.750, 181.000], ["M9", 381.250, 169.000], ["M9", 381.250, 175.000], ["M9", 381.250, 181.000]]
sources.VSS = [["M9", 50.000, 44.000], ["M9", 50.000, 50.000], ["M9", 50.000, 56.000], ["M9", 100.000, 44.000], ["M9", 100.000, 50.000], ["M9", 100.000, 56.000], ["M9", 150.000, 44.000], ["M9", 150.000, 50.000], ["M9", 150.000, 56.000], ["M9", 200.000, 44.000], ["M9", 200.000, 50.000], ["M9", 200.000, 56.000], ["M9", 250.000, 44.000], ["M9", 250.000, 50.000], ["M9", 250.000, 56.000], ["M9", 300.000, 44.000], ["M9", 300.000, 50.000], ["M9", 300.000, 56.000], ["M9", 350.000, 44.000], ["M9", 350.000, 50.000], ["M9", 350.000, 56.000], ["M9", 400.000, 44.000], ["M9", 400.000, 50.000], ["M9", 400.000, 56.000], ["M9", 50.000, 94.000], ["M9", 50.000, 100.000], ["M9", 50.000, 106.000], ["M9", 100.000, 94.000], ["M9", 100.000, 100.000], ["M9", 100.000, 106.000], ["M9", 150.000, 94.000], ["M9", 150.000, 100.000], ["M9", 150.000, 106.000], ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000], ["M9", 250.000, 94.000], ["M9", 250.000, 100.000], ["M9", 250.000, 106.000], ["M9", 300.000, 94.000], ["M9", 300.000, 100.000], ["M9", 300.000, 106.000], ["M9", 350.000, 94.000], ["M9", 350.000, 100.000], ["M9", 350.000, 106.000], ["M9", 400.000, 94.000], ["M9", 400.000, 100.000], ["M9", 400.000, 106.000], ["M9", 50.000, 144.000], ["M9", 50.000, 150.000], ["M9", 50.000, 156.000], ["M9", 100.000, 144.000], ["M9", 100.000, 150.000], ["M9", 100.000, 156.000], ["M9", 150.000, 144.000], ["M9", 150.000, 150.000], ["M9", 150.000, 156.000], ["M9", 200.000, 144.000], ["M9", 200.000, 150.000], ["M9", 200.000, 156.000], ["M9", 250.000, 144.000], ["M9", 250.000, 150.000], ["M9", 250.000, 156.000], ["M9", 300.000, 144.000], ["M9", 300.000, 150.000], ["M9", 300.000, 156.000], ["M9", 350.000, 144.000], ["M9", 350.000, 150.000], ["M9", 350.000, 156.000], ["M9", 400.000, 144.000], ["M9", 400.000, 150.000], ["M9", 400.000, 156.000]]
