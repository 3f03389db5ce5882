# woodstock_bdc.supply.toml: bump feed points on the M9 straps, in um
# (written by flow/woodstock_bdc/pdn.tcl)
[power]
sources.VDD = [["M9", 18.750, 8.990], ["M9", 18.750, 14.990], ["M9", 18.750, 20.990], ["M9", 31.250, 8.990], ["M9", 31.250, 14.990], ["M9", 31.250, 20.990], ["M9", 68.750, 8.990], ["M9", 68.750, 14.990], ["M9", 68.750, 20.990], ["M9", 81.250, 8.990], ["M9", 81.250, 14.990], ["M9", 81.250, 20.990], ["M9", 118.750, 8.990], ["M9", 118.750, 14.990], ["M9", 118.750, 20.990], ["M9", 131.250, 8.990], ["M9", 131.250, 14.990], ["M9", 131.250, 20.990], ["M9", 168.750, 8.990], ["M9", 168.750, 14.990], ["M9", 168.750, 20.990], ["M9", 181.250, 8.990], ["M9", 181.250, 14.990], ["M9", 181.250, 20.990], ["M9", 218.750, 8.990], ["M9", 218.750, 14.990], ["M9", 218.750, 20.990], ["M9", 231.250, 8.990], ["M9", 231.250, 14.990], ["M9", 231.250, 20.990], ["M9", 268.750, 8.990], ["M9", 268.750, 14.990], ["M9", 268.750, 20.990], ["M9", 281.250, 8.990], ["M9", 281.250, 14.990], ["M9", 281.250, 20.990], ["M9", 318.750, 8.990], ["M9", 318.750, 14.990], ["M9", 318.750, 20.990], ["M9", 331.250, 8.990], ["M9", 331.250, 14.990], ["M9", 331.250, 20.990], ["M9", 368.750, 8.990], ["M9", 368.750, 14.990], ["M9", 368.750, 20.990], ["M9", 381.250, 8.990], ["M9", 381.250, 14.990], ["M9", 381.250, 20.990], ["M9", 18.750, 58.990], ["M9", 18.750, 64.990], ["M9", 18.750, 70.990], ["M9", 31.250, 58.990], ["M9", 31.250, 64.990], ["M9", 31.250, 70.990], ["M9", 68.750, 58.990], ["M9", 68.750, 64.990], ["M9", 68.750, 70.990], ["M9", 81.250, 58.990], ["M9", 81.250, 64.990], ["M9", 81.250, 70.990], ["M9", 118.750, 58.990], ["M9", 118.750, 64.990], ["M9", 118.750, 70.990], ["M9", 131.250, 58.990], ["M9", 131.250, 64.990], ["M9", 131.250, 70.990], ["M9", 168.750, 58.990], ["M9", 168.750, 64.990], ["M9", 168.750, 70.990], ["M9", 181.250, 58.990], ["M9", 181.250, 64.990], ["M9", 181.250, 70.990], ["M9", 218.750, 58.990], ["M9", 218.750, 64.990], ["M9", 218.750, 70.990], ["M9", 231.250, 58.990], ["M9", 231.250, 64.990], ["M9", 231.250, 70.990], ["M9", 268.750, 58.990], ["M9", 268.750, 64.990], ["M9", 268.750, 70.990], ["M9", 281.250, 58.990], ["M9", 281.250, 64.990], ["M9", 281.250, 70.990], ["M9", 318.750, 58.990], ["M9", 318.750, 64.990], ["M9", 318.750, 70.990], ["M9", 331.250, 58.990], ["M9", 331.250, 64.990], ["M9", 331.250, 70.990], ["M9", 368.750, 58.990], ["M9", 368.750, 64.990], ["M9", 368.750, 70.990], ["M9", 381.250, 58.990], ["M9", 381.250, 64.990], ["M9", 381.250, 70.990], ["M9", 18.750, 108.990], ["M9", 18.750, 114.990], ["M9", 18.750, 120.990], ["M9", 31.250, 108.990], ["M9", 31.250, 114.990], ["M9", 31.250, 120.990], ["M9", 68.750, 108.990], ["M9", 68.750, 114.990], ["M9", 68.750, 120.990], ["M9", 81.250, 108.990], ["M9", 81.250, 114.990], ["M9", 81.250, 120.990], ["M9", 118.750, 108.990], ["M9", 118.750, 114.990], ["M9", 118.750, 120.990], ["M9", 131.250, 108.990], ["M9", 131.250, 114.990], ["M9", 131.250, 120.990], ["M9", 168.750, 108.990], ["M9", 168.750, 114.990], ["M9", 168.750, 120.990], ["M9", 181.250, 108.990], ["M9", 181.250, 114.990], ["M9", 181.250, 120.990], ["M9", 218.750, 108.990], ["M9", 218.750, 114.990], ["M9", 218.750, 120.990], ["M9", 231.250, 108.990], ["M9", 231.250, 114.990], ["M9", 231.250, 120.990], ["M9", 268.750, 108.990], ["M9", 268.750, 114.990], ["M9", 268.750, 120.990], ["M9", 281.250, 108.990], ["M9", 281.250, 114.990], ["M9", 281.250, 120.990], ["M9", 318.750, 108.990], ["M9", 318.750, 114.990], ["M9", 318.750, 120.990], ["M9", 331.250, 108.990], ["M9", 331.250, 114.990], ["M9", 331.250, 120.990], ["M9", 368.750, 108.990], ["M9", 368.750, 114.990], ["M9", 368.750, 120.990], ["M9", 381.250, 108.990], ["M9", 381.250, 114.990], ["M9", 381.250, 120.990]]
sources.VSS = [["M9", 50.000, 33.990], ["M9", 50.000, 39.990], ["M9", 50.000, 45.990], ["M9", 100.000, 33.990], ["M9", 100.000, 39.990], ["M9", 100.000, 45.990], ["M9", 150.000, 33.990], ["M9", 150.000, 39.990], ["M9", 150.000, 45.990], ["M9", 200.000, 33.990], ["M9", 200.000, 39.990], ["M9", 200.000, 45.990], ["M9", 250.000, 33.990], ["M9", 250.000, 39.990], ["M9", 250.000, 45.990], ["M9", 300.000, 33.990], ["M9", 300.000, 39.990], ["M9", 300.000, 45.990], ["M9", 350.000, 33.990], ["M9", 350.000, 39.990], ["M9", 350.000, 45.990], ["M9", 400.000, 33.990], ["M9", 400.000, 39.990], ["M9", 400.000, 45.990], ["M9", 50.000, 83.990], ["M9", 50.000, 89.990], ["M9", 50.000, 95.990], ["M9", 100.000, 83.990], ["M9", 100.000, 89.990], ["M9", 100.000, 95.990], ["M9", 150.000, 83.990], ["M9", 150.000, 89.990], ["M9", 150.000, 95.990], ["M9", 200.000, 83.990], ["M9", 200.000, 89.990], ["M9", 200.000, 95.990], ["M9", 250.000, 83.990], ["M9", 250.000, 89.990], ["M9", 250.000, 95.990], ["M9", 300.000, 83.990], ["M9", 300.000, 89.990], ["M9", 300.000, 95.990], ["M9", 350.000, 83.990], ["M9", 350.000, 89.990], ["M9", 350.000, 95.990], ["M9", 400.000, 83.990], ["M9", 400.000, 89.990], ["M9", 400.000, 95.990], ["M9", 50.000, 133.990], ["M9", 50.000, 139.990], ["M9", 50.000, 145.990], ["M9", 100.000, 133.990], ["M9", 100.000, 139.990], ["M9", 100.000, 145.990], ["M9", 150.000, 133.990], ["M9", 150.000, 139.990], ["M9", 150.000, 145.990], ["M9", 200.000, 133.990], ["M9", 200.000, 139.990], ["M9", 200.000, 145.990], ["M9", 250.000, 133.990], ["M9", 250.000, 139.990], ["M9", 250.000, 145.990], ["M9", 300.000, 133.990], ["M9", 300.000, 139.990], ["M9", 300.000, 145.990], ["M9", 350.000, 133.990], ["M9", 350.000, 139.990], ["M9", 350.000, 145.990], ["M9", 400.000, 133.990], ["M9", 400.000, 139.990], ["M9", 400.000, 145.990]]
