# woodstock_bdc.supply.toml: bump feed points on the M9 straps, in um
# (written by flow/woodstock_bdc/pdn.tcl)
[power]
sources.VDD = [["M9", 18.750, 9.235], ["M9", 18.750, 15.235], ["M9", 18.750, 21.235], ["M9", 31.250, 9.235], ["M9", 31.250, 15.235], ["M9", 31.250, 21.235], ["M9", 68.750, 9.235], ["M9", 68.750, 15.235], ["M9", 68.750, 21.235], ["M9", 81.250, 9.235], ["M9", 81.250, 15.235], ["M9", 81.250, 21.235], ["M9", 118.750, 9.235], ["M9", 118.750, 15.235], ["M9", 118.750, 21.235], ["M9", 131.250, 9.235], ["M9", 131.250, 15.235], ["M9", 131.250, 21.235], ["M9", 168.750, 9.235], ["M9", 168.750, 15.235], ["M9", 168.750, 21.235], ["M9", 181.250, 9.235], ["M9", 181.250, 15.235], ["M9", 181.250, 21.235], ["M9", 218.750, 9.235], ["M9", 218.750, 15.235], ["M9", 218.750, 21.235], ["M9", 231.250, 9.235], ["M9", 231.250, 15.235], ["M9", 231.250, 21.235], ["M9", 268.750, 9.235], ["M9", 268.750, 15.235], ["M9", 268.750, 21.235], ["M9", 281.250, 9.235], ["M9", 281.250, 15.235], ["M9", 281.250, 21.235], ["M9", 318.750, 9.235], ["M9", 318.750, 15.235], ["M9", 318.750, 21.235], ["M9", 331.250, 9.235], ["M9", 331.250, 15.235], ["M9", 331.250, 21.235], ["M9", 368.750, 9.235], ["M9", 368.750, 15.235], ["M9", 368.750, 21.235], ["M9", 381.250, 9.235], ["M9", 381.250, 15.235], ["M9", 381.250, 21.235], ["M9", 18.750, 59.235], ["M9", 18.750, 65.235], ["M9", 18.750, 71.235], ["M9", 31.250, 59.235], ["M9", 31.250, 65.235], ["M9", 31.250, 71.235], ["M9", 68.750, 59.235], ["M9", 68.750, 65.235], ["M9", 68.750, 71.235], ["M9", 81.250, 59.235], ["M9", 81.250, 65.235], ["M9", 81.250, 71.235], ["M9", 118.750, 59.235], ["M9", 118.750, 65.235], ["M9", 118.750, 71.235], ["M9", 131.250, 59.235], ["M9", 131.250, 65.235], ["M9", 131.250, 71.235], ["M9", 168.750, 59.235], ["M9", 168.750, 65.235], ["M9", 168.750, 71.235], ["M9", 181.250, 59.235], ["M9", 181.250, 65.235], ["M9", 181.250, 71.235], ["M9", 218.750, 59.235], ["M9", 218.750, 65.235], ["M9", 218.750, 71.235], ["M9", 231.250, 59.235], ["M9", 231.250, 65.235], ["M9", 231.250, 71.235], ["M9", 268.750, 59.235], ["M9", 268.750, 65.235], ["M9", 268.750, 71.235], ["M9", 281.250, 59.235], ["M9", 281.250, 65.235], ["M9", 281.250, 71.235], ["M9", 318.750, 59.235], ["M9", 318.750, 65.235], ["M9", 318.750, 71.235], ["M9", 331.250, 59.235], ["M9", 331.250, 65.235], ["M9", 331.250, 71.235], ["M9", 368.750, 59.235], ["M9", 368.750, 65.235], ["M9", 368.750, 71.235], ["M9", 381.250, 59.235], ["M9", 381.250, 65.235], ["M9", 381.250, 71.235], ["M9", 18.750, 109.235], ["M9", 18.750, 115.235], ["M9", 18.750, 121.235], ["M9", 31.250, 109.235], ["M9", 31.250, 115.235], ["M9", 31.250, 121.235], ["M9", 68.750, 109.235], ["M9", 68.750, 115.235], ["M9", 68.750, 121.235], ["M9", 81.250, 109.235], ["M9", 81.250, 115.235], ["M9", 81.250, 121.235], ["M9", 118.750, 109.235], ["M9", 118.750, 115.235], ["M9", 118.750, 121.235], ["M9", 131.250, 109.235], ["M9", 131.250, 115.235], ["M9", 131.250, 121.235], ["M9", 168.750, 109.235], ["M9", 168.750, 115.235], ["M9", 168.750, 121.235], ["M9", 181.250, 109.235], ["M9", 181.250, 115.235], ["M9", 181.250, 121.235], ["M9", 218.750, 109.235], ["M9", 218.750, 115.235], ["M9", 218.750, 121.235], ["M9", 231.250, 109.235], ["M9", 231.250, 115.235], ["M9", 231.250, 121.235], ["M9", 268.750, 109.235], ["M9", 268.750, 115.235], ["M9", 268.750, 121.235], ["M9", 281.250, 109.235], ["M9", 281.250, 115.235], ["M9", 281.250, 121.235], ["M9", 318.750, 109.235], ["M9", 318.750, 115.235], ["M9", 318.750, 121.235], ["M9", 331.250, 109.235], ["M9", 331.250, 115.235], ["M9", 331.250, 121.235], ["M9", 368.750, 109.235], ["M9", 368.750, 115.235], ["M9", 368.750, 121.235], ["M9", 381.250, 109.235], ["M9", 381.250, 115.235], ["M9", 381.250, 121.235], ["M9", 18.750, 159.235], ["M9", 18.750, 165.235], ["M9", 18.750, 171.235], ["M9", 31.250, 159.235], ["M9", 31.250, 165.235], ["M9", 31.250, 171.235], ["M9", 68.750, 159.235], ["M9", 68.750, 165.235], ["M9", 68.750, 171.235], ["M9", 81.250, 159.235], ["M9", 81.250, 165.235], ["M9", 81.250, 171.235], ["M9", 118.750, 159.235], ["M9", 118.750, 165.235], ["M9", 118.750, 171.235], ["M9", 131.250, 159.235], ["M9", 131.250, 165.235], ["M9", 131.250, 171.235], ["M9", 168.750, 159.235], ["M9", 168.750, 165.235], ["M9", 168.750, 171.235], ["M9", 181.250, 159.235], ["M9", 181.250, 165.235], ["M9", 181.250, 171.235], ["M9", 218.750, 159.235], ["M9", 218.750, 165.235], ["M9", 218.750, 171.235], ["M9", 231.250, 159.235], ["M9", 231.250, 165.235], ["M9", 231.250, 171.235], ["M9", 268.750, 159.235], ["M9", 268.750, 165.235], ["M9", 268.750, 171.235], ["M9", 281.250, 159.235], ["M9", 281.250, 165.235], ["M9", 281.250, 171.235], ["M9", 318.750, 159.235], ["M9", 318.750, 165.235], ["M9", 318.750, 171.235], ["M9", 331.250, 159.235], ["M9", 331.250, 165.235], ["M9", 331.250, 171.235], ["M9", 368.750, 159.235], ["M9", 368.750, 165.235], ["M9", 368.750, 171.235], ["M9", 381.250, 159.235], ["M9", 381.250, 165.235], ["M9", 381.250, 171.235]]
sources.VSS = [["M9", 50.000, 34.235], ["M9", 50.000, 40.235], ["M9", 50.000, 46.235], ["M9", 100.000, 34.235], ["M9", 100.000, 40.235], ["M9", 100.000, 46.235], ["M9", 150.000, 34.235], ["M9", 150.000, 40.235], ["M9", 150.000, 46.235], ["M9", 200.000, 34.235], ["M9", 200.000, 40.235], ["M9", 200.000, 46.235], ["M9", 250.000, 34.235], ["M9", 250.000, 40.235], ["M9", 250.000, 46.235], ["M9", 300.000, 34.235], ["M9", 300.000, 40.235], ["M9", 300.000, 46.235], ["M9", 350.000, 34.235], ["M9", 350.000, 40.235], ["M9", 350.000, 46.235], ["M9", 400.000, 34.235], ["M9", 400.000, 40.235], ["M9", 400.000, 46.235], ["M9", 50.000, 84.235], ["M9", 50.000, 90.235], ["M9", 50.000, 96.235], ["M9", 100.000, 84.235], ["M9", 100.000, 90.235], ["M9", 100.000, 96.235], ["M9", 150.000, 84.235], ["M9", 150.000, 90.235], ["M9", 150.000, 96.235], ["M9", 200.000, 84.235], ["M9", 200.000, 90.235], ["M9", 200.000, 96.235], ["M9", 250.000, 84.235], ["M9", 250.000, 90.235], ["M9", 250.000, 96.235], ["M9", 300.000, 84.235], ["M9", 300.000, 90.235], ["M9", 300.000, 96.235], ["M9", 350.000, 84.235], ["M9", 350.000, 90.235], ["M9", 350.000, 96.235], ["M9", 400.000, 84.235], ["M9", 400.000, 90.235], ["M9", 400.000, 96.235], ["M9", 50.000, 134.235], ["M9", 50.000, 140.235], ["M9", 50.000, 146.235], ["M9", 100.000, 134.235], ["M9", 100.000, 140.235], ["M9", 100.000, 146.235], ["M9", 150.000, 134.235], ["M9", 150.000, 140.235], ["M9", 150.000, 146.235], ["M9", 200.000, 134.235], ["M9", 200.000, 140.235], ["M9", 200.000, 146.235], ["M9", 250.000, 134.235], ["M9", 250.000, 140.235], ["M9", 250.000, 146.235], ["M9", 300.000, 134.235], ["M9", 300.000, 140.235], ["M9", 300.000, 146.235], ["M9", 350.000, 134.235], ["M9", 350.000, 140.235], ["M9", 350.000, 146.235], ["M9", 400.000, 134.235], ["M9", 400.000, 140.235], ["M9", 400.000, 146.235], ["M9", 50.000, 184.235], ["M9", 50.000, 190.235], ["M9", 50.000, 196.235], ["M9", 100.000, 184.235], ["M9", 100.000, 190.235], ["M9", 100.000, 196.235], ["M9", 150.000, 184.235], ["M9", 150.000, 190.235], ["M9", 150.000, 196.235], ["M9", 200.000, 184.235], ["M9", 200.000, 190.235], ["M9", 200.000, 196.235], ["M9", 250.000, 184.235], ["M9", 250.000, 190.235], ["M9", 250.000, 196.235], ["M9", 300.000, 184.235], ["M9", 300.000, 190.235], ["M9", 300.000, 196.235], ["M9", 350.000, 184.235], ["M9", 350.000, 190.235], ["M9", 350.000, 196.235], ["M9", 400.000, 184.235], ["M9", 400.000, 190.235], ["M9", 400.000, 196.235]]
