[power]
sources.VDD = [["M9", 17.020, 4.587], ["M9", 17.020, 9.920], ["M9", 17.020, 15.253], ["M9", 27.820, 4.587], ["M9", 27.820, 9.920], ["M9", 27.820, 15.253], ["M9", 92.620, 4.587], ["M9", 92.620, 9.920], ["M9", 92.620, 15.253], ["M9", 157.420, 4.587], ["M9", 157.420, 9.920], ["M9", 157.420, 15.253], ["M9", 168.220, 4.587], ["M9", 168.220, 9.920], ["M9", 168.220, 15.253], ["M9", 49.420, 39.587], ["M9", 49.420, 44.920], ["M9", 49.420, 50.253], ["M9", 60.220, 39.587], ["M9", 60.220, 44.920], ["M9", 60.220, 50.253], ["M9", 125.020, 39.587], ["M9", 125.020, 44.920], ["M9", 125.020, 50.253], ["M9", 135.820, 39.587], ["M9", 135.820, 44.920], ["M9", 135.820, 50.253], ["M9", 189.820, 39.587], ["M9", 189.820, 44.920], ["M9", 189.820, 50.253], ["M9", 200.620, 39.587], ["M9", 200.620, 44.920], ["M9", 200.620, 50.253], ["M9", 17.020, 74.587], ["M9", 17.020, 79.920], ["M9", 17.020, 85.253], ["M9", 27.820, 74.587], ["M9", 27.820, 79.920], ["M9", 27.820, 85.253], ["M9", 92.620, 74.587], ["M9", 92.620, 79.920], ["M9", 92.620, 85.253], ["M9", 157.420, 74.587], ["M9", 157.420, 79.920], ["M9", 157.420, 85.253], ["M9", 168.220, 74.587], ["M9", 168.220, 79.920], ["M9", 168.220, 85.253], ["M9", 49.420, 109.587], ["M9", 49.420, 114.920], ["M9", 49.420, 120.253], ["M9", 60.220, 109.587], ["M9", 60.220, 114.920], ["M9", 60.220, 120.253], ["M9", 125.020, 109.587], ["M9", 125.020, 114.920], ["M9", 125.020, 120.253], ["M9", 135.820, 109.587], ["M9", 135.820, 114.920], ["M9", 135.820, 120.253], ["M9", 189.820, 109.587], ["M9", 189.820, 114.920], ["M9", 189.820, 120.253], ["M9", 200.620, 109.587], ["M9", 200.620, 114.920], ["M9", 200.620, 120.253], ["M9", 17.020, 144.587], ["M9", 17.020, 149.920], ["M9", 17.020, 155.253], ["M9", 27.820, 144.587], ["M9", 27.820, 149.920], ["M9", 27.820, 155.253], ["M9", 92.620, 144.587], ["M9", 92.620, 149.920], ["M9", 92.620, 155.253], ["M9", 157.420, 144.587], ["M9", 157.420, 149.920], ["M9", 157.420, 155.253], ["M9", 168.220, 144.587], ["M9", 168.220, 149.920], ["M9", 168.220, 155.253]]
sources.VSS = [["M9", 56.620, 4.587], ["M9", 56.620, 9.920], ["M9", 56.620, 15.253], ["M9", 121.420, 4.587], ["M9", 121.420, 9.920], ["M9", 121.420, 15.253], ["M9", 132.220, 4.587], ["M9", 132.220, 9.920], ["M9", 132.220, 15.253], ["M9", 197.020, 4.587], ["M9", 197.020, 9.920], ["M9", 197.020, 15.253], ["M9", 24.220, 39.587], ["M9", 24.220, 44.920], ["M9", 24.220, 50.253], ["M9", 89.020, 39.587], ["M9", 89.020, 44.920], ["M9", 89.020, 50.253], ["M9", 99.820, 39.587], ["M9", 99.820, 44.920], ["M9", 99.820, 50.253], ["M9", 164.620, 39.587], ["M9", 164.620, 44.920], ["M9", 164.620, 50.253], ["M9", 56.620, 74.587], ["M9", 56.620, 79.920], ["M9", 56.620, 85.253], ["M9", 121.420, 74.587], ["M9", 121.420, 79.920], ["M9", 121.420, 85.253], ["M9", 132.220, 74.587], ["M9", 132.220, 79.920], ["M9", 132.220, 85.253], ["M9", 197.020, 74.587], ["M9", 197.020, 79.920], ["M9", 197.020, 85.253], ["M9", 24.220, 109.587], ["M9", 24.220, 114.920], ["M9", 24.220, 120.253], ["M9", 89.020, 109.587], ["M9", 89.020, 114.920], ["M9", 89.020, 120.253], ["M9", 99.820, 109.587], ["M9", 99.820, 114.920], ["M9", 99.820, 120.253], ["M9", 164.620, 109.587], ["M9", 164.620, 114.920], ["M9", 164.620, 120.253], ["M9", 56.620, 144.587], ["M9", 56.620, 149.920], ["M9", 56.620, 155.253], ["M9", 121.420, 144.587], ["M9", 121.420, 149.920], ["M9", 121.420, 155.253], ["M9", 132.220, 144.587], ["M9", 132.220, 149.920], ["M9", 132.220, 155.253], ["M9", 197.020, 144.587], ["M9", 197.020, 149.920], ["M9", 197.020, 155.253]]
