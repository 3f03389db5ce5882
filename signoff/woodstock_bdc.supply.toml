# woodstock_bdc.supply.toml: bump feed points on the M9 straps, in um
# (written by flow/woodstock_bdc/pdn.tcl)
[power]
sources.VDD = [["M9", 18.750, 2.215], ["M9", 18.750, 8.215], ["M9", 18.750, 14.215], ["M9", 31.250, 2.215], ["M9", 31.250, 8.215], ["M9", 31.250, 14.215], ["M9", 68.750, 2.215], ["M9", 68.750, 8.215], ["M9", 68.750, 14.215], ["M9", 81.250, 2.215], ["M9", 81.250, 8.215], ["M9", 81.250, 14.215], ["M9", 118.750, 2.215], ["M9", 118.750, 8.215], ["M9", 118.750, 14.215], ["M9", 131.250, 2.215], ["M9", 131.250, 8.215], ["M9", 131.250, 14.215], ["M9", 168.750, 2.215], ["M9", 168.750, 8.215], ["M9", 168.750, 14.215], ["M9", 181.250, 2.215], ["M9", 181.250, 8.215], ["M9", 181.250, 14.215], ["M9", 218.750, 2.215], ["M9", 218.750, 8.215], ["M9", 218.750, 14.215], ["M9", 231.250, 2.215], ["M9", 231.250, 8.215], ["M9", 231.250, 14.215], ["M9", 268.750, 2.215], ["M9", 268.750, 8.215], ["M9", 268.750, 14.215], ["M9", 281.250, 2.215], ["M9", 281.250, 8.215], ["M9", 281.250, 14.215], ["M9", 318.750, 2.215], ["M9", 318.750, 8.215], ["M9", 318.750, 14.215], ["M9", 331.250, 2.215], ["M9", 331.250, 8.215], ["M9", 331.250, 14.215], ["M9", 368.750, 2.215], ["M9", 368.750, 8.215], ["M9", 368.750, 14.215], ["M9", 381.250, 2.215], ["M9", 381.250, 8.215], ["M9", 381.250, 14.215], ["M9", 18.750, 52.215], ["M9", 18.750, 58.215], ["M9", 18.750, 64.215], ["M9", 31.250, 52.215], ["M9", 31.250, 58.215], ["M9", 31.250, 64.215], ["M9", 68.750, 52.215], ["M9", 68.750, 58.215], ["M9", 68.750, 64.215], ["M9", 81.250, 52.215], ["M9", 81.250, 58.215], ["M9", 81.250, 64.215], ["M9", 118.750, 52.215], ["M9", 118.750, 58.215], ["M9", 118.750, 64.215], ["M9", 131.250, 52.215], ["M9", 131.250, 58.215], ["M9", 131.250, 64.215], ["M9", 168.750, 52.215], ["M9", 168.750, 58.215], ["M9", 168.750, 64.215], ["M9", 181.250, 52.215], ["M9", 181.250, 58.215], ["M9", 181.250, 64.215], ["M9", 218.750, 52.215], ["M9", 218.750, 58.215], ["M9", 218.750, 64.215], ["M9", 231.250, 52.215], ["M9", 231.250, 58.215], ["M9", 231.250, 64.215], ["M9", 268.750, 52.215], ["M9", 268.750, 58.215], ["M9", 268.750, 64.215], ["M9", 281.250, 52.215], ["M9", 281.250, 58.215], ["M9", 281.250, 64.215], ["M9", 318.750, 52.215], ["M9", 318.750, 58.215], ["M9", 318.750, 64.215], ["M9", 331.250, 52.215], ["M9", 331.250, 58.215], ["M9", 331.250, 64.215], ["M9", 368.750, 52.215], ["M9", 368.750, 58.215], ["M9", 368.750, 64.215], ["M9", 381.250, 52.215], ["M9", 381.250, 58.215], ["M9", 381.250, 64.215], ["M9", 18.750, 102.215], ["M9", 18.750, 108.215], ["M9", 18.750, 114.215], ["M9", 31.250, 102.215], ["M9", 31.250, 108.215], ["M9", 31.250, 114.215], ["M9", 68.750, 102.215], ["M9", 68.750, 108.215], ["M9", 68.750, 114.215], ["M9", 81.250, 102.215], ["M9", 81.250, 108.215], ["M9", 81.250, 114.215], ["M9", 118.750, 102.215], ["M9", 118.750, 108.215], ["M9", 118.750, 114.215], ["M9", 131.250, 102.215], ["M9", 131.250, 108.215], ["M9", 131.250, 114.215], ["M9", 168.750, 102.215], ["M9", 168.750, 108.215], ["M9", 168.750, 114.215], ["M9", 181.250, 102.215], ["M9", 181.250, 108.215], ["M9", 181.250, 114.215], ["M9", 218.750, 102.215], ["M9", 218.750, 108.215], ["M9", 218.750, 114.215], ["M9", 231.250, 102.215], ["M9", 231.250, 108.215], ["M9", 231.250, 114.215], ["M9", 268.750, 102.215], ["M9", 268.750, 108.215], ["M9", 268.750, 114.215], ["M9", 281.250, 102.215], ["M9", 281.250, 108.215], ["M9", 281.250, 114.215], ["M9", 318.750, 102.215], ["M9", 318.750, 108.215], ["M9", 318.750, 114.215], ["M9", 331.250, 102.215], ["M9", 331.250, 108.215], ["M9", 331.250, 114.215], ["M9", 368.750, 102.215], ["M9", 368.750, 108.215], ["M9", 368.750, 114.215], ["M9", 381.250, 102.215], ["M9", 381.250, 108.215], ["M9", 381.250, 114.215], ["M9", 18.750, 152.215], ["M9", 18.750, 158.215], ["M9", 18.750, 164.215], ["M9", 31.250, 152.215], ["M9", 31.250, 158.215], ["M9", 31.250, 164.215], ["M9", 68.750, 152.215], ["M9", 68.750, 158.215], ["M9", 68.750, 164.215], ["M9", 81.250, 152.215], ["M9", 81.250, 158.215], ["M9", 81.250, 164.215], ["M9", 118.750, 152.215], ["M9", 118.750, 158.215], ["M9", 118.750, 164.215], ["M9", 131.250, 152.215], ["M9", 131.250, 158.215], ["M9", 131.250, 164.215], ["M9", 168.750, 152.215], ["M9", 168.750, 158.215], ["M9", 168.750, 164.215], ["M9", 181.250, 152.215], ["M9", 181.250, 158.215], ["M9", 181.250, 164.215], ["M9", 218.750, 152.215], ["M9", 218.750, 158.215], ["M9", 218.750, 164.215], ["M9", 231.250, 152.215], ["M9", 231.250, 158.215], ["M9", 231.250, 164.215], ["M9", 268.750, 152.215], ["M9", 268.750, 158.215], ["M9", 268.750, 164.215], ["M9", 281.250, 152.215], ["M9", 281.250, 158.215], ["M9", 281.250, 164.215], ["M9", 318.750, 152.215], ["M9", 318.750, 158.215], ["M9", 318.750, 164.215], ["M9", 331.250, 152.215], ["M9", 331.250, 158.215], ["M9", 331.250, 164.215], ["M9", 368.750, 152.215], ["M9", 368.750, 158.215], ["M9", 368.750, 164.215], ["M9", 381.250, 152.215], ["M9", 381.250, 158.215], ["M9", 381.250, 164.215]]
sources.VSS = [["M9", 50.000, 27.215], ["M9", 50.000, 33.215], ["M9", 50.000, 39.215], ["M9", 100.000, 27.215], ["M9", 100.000, 33.215], ["M9", 100.000, 39.215], ["M9", 150.000, 27.215], ["M9", 150.000, 33.215], ["M9", 150.000, 39.215], ["M9", 200.000, 27.215], ["M9", 200.000, 33.215], ["M9", 200.000, 39.215], ["M9", 250.000, 27.215], ["M9", 250.000, 33.215], ["M9", 250.000, 39.215], ["M9", 300.000, 27.215], ["M9", 300.000, 33.215], ["M9", 300.000, 39.215], ["M9", 350.000, 27.215], ["M9", 350.000, 33.215], ["M9", 350.000, 39.215], ["M9", 400.000, 27.215], ["M9", 400.000, 33.215], ["M9", 400.000, 39.215], ["M9", 50.000, 77.215], ["M9", 50.000, 83.215], ["M9", 50.000, 89.215], ["M9", 100.000, 77.215], ["M9", 100.000, 83.215], ["M9", 100.000, 89.215], ["M9", 150.000, 77.215], ["M9", 150.000, 83.215], ["M9", 150.000, 89.215], ["M9", 200.000, 77.215], ["M9", 200.000, 83.215], ["M9", 200.000, 89.215], ["M9", 250.000, 77.215], ["M9", 250.000, 83.215], ["M9", 250.000, 89.215], ["M9", 300.000, 77.215], ["M9", 300.000, 83.215], ["M9", 300.000, 89.215], ["M9", 350.000, 77.215], ["M9", 350.000, 83.215], ["M9", 350.000, 89.215], ["M9", 400.000, 77.215], ["M9", 400.000, 83.215], ["M9", 400.000, 89.215], ["M9", 50.000, 127.215], ["M9", 50.000, 133.215], ["M9", 50.000, 139.215], ["M9", 100.000, 127.215], ["M9", 100.000, 133.215], ["M9", 100.000, 139.215], ["M9", 150.000, 127.215], ["M9", 150.000, 133.215], ["M9", 150.000, 139.215], ["M9", 200.000, 127.215], ["M9", 200.000, 133.215], ["M9", 200.000, 139.215], ["M9", 250.000, 127.215], ["M9", 250.000, 133.215], ["M9", 250.000, 139.215], ["M9", 300.000, 127.215], ["M9", 300.000, 133.215], ["M9", 300.000, 139.215], ["M9", 350.000, 127.215], ["M9", 350.000, 133.215], ["M9", 350.000, 139.215], ["M9", 400.000, 127.215], ["M9", 400.000, 133.215], ["M9", 400.000, 139.215], ["M9", 50.000, 177.215], ["M9", 50.000, 183.215], ["M9", 50.000, 189.215], ["M9", 100.000, 177.215], ["M9", 100.000, 183.215], ["M9", 100.000, 189.215], ["M9", 150.000, 177.215], ["M9", 150.000, 183.215], ["M9", 150.000, 189.215], ["M9", 200.000, 177.215], ["M9", 200.000, 183.215], ["M9", 200.000, 189.215], ["M9", 250.000, 177.215], ["M9", 250.000, 183.215], ["M9", 250.000, 189.215], ["M9", 300.000, 177.215], ["M9", 300.000, 183.215], ["M9", 300.000, 189.215], ["M9", 350.000, 177.215], ["M9", 350.000, 183.215], ["M9", 350.000, 189.215], ["M9", 400.000, 177.215], ["M9", 400.000, 183.215], ["M9", 400.000, 189.215]]
