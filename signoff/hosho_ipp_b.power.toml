[power]
sources.VDD = [["M9", 6.112, 15.607], ["M9", 6.112, 20.940], ["M9", 6.112, 26.273], ["M9", 16.912, 15.607], ["M9", 16.912, 20.940], ["M9", 16.912, 26.273], ["M9", 81.712, 15.607], ["M9", 81.712, 20.940], ["M9", 81.712, 26.273], ["M9", 92.512, 15.607], ["M9", 92.512, 20.940], ["M9", 92.512, 26.273], ["M9", 146.512, 15.607], ["M9", 146.512, 20.940], ["M9", 146.512, 26.273], ["M9", 157.312, 15.607], ["M9", 157.312, 20.940], ["M9", 157.312, 26.273], ["M9", 49.312, 50.607], ["M9", 49.312, 55.940], ["M9", 49.312, 61.273], ["M9", 114.112, 50.607], ["M9", 114.112, 55.940], ["M9", 114.112, 61.273], ["M9", 124.912, 50.607], ["M9", 124.912, 55.940], ["M9", 124.912, 61.273], ["M9", 189.712, 50.607], ["M9", 189.712, 55.940], ["M9", 189.712, 61.273], ["M9", 6.112, 85.607], ["M9", 6.112, 90.940], ["M9", 6.112, 96.273], ["M9", 16.912, 85.607], ["M9", 16.912, 90.940], ["M9", 16.912, 96.273], ["M9", 81.712, 85.607], ["M9", 81.712, 90.940], ["M9", 81.712, 96.273], ["M9", 92.512, 85.607], ["M9", 92.512, 90.940], ["M9", 92.512, 96.273], ["M9", 146.512, 85.607], ["M9", 146.512, 90.940], ["M9", 146.512, 96.273], ["M9", 157.312, 85.607], ["M9", 157.312, 90.940], ["M9", 157.312, 96.273], ["M9", 49.312, 120.607], ["M9", 49.312, 125.940], ["M9", 49.312, 131.273], ["M9", 114.112, 120.607], ["M9", 114.112, 125.940], ["M9", 114.112, 131.273], ["M9", 124.912, 120.607], ["M9", 124.912, 125.940], ["M9", 124.912, 131.273], ["M9", 189.712, 120.607], ["M9", 189.712, 125.940], ["M9", 189.712, 131.273]]
sources.VSS = [["M9", 45.712, 15.607], ["M9", 45.712, 20.940], ["M9", 45.712, 26.273], ["M9", 56.512, 15.607], ["M9", 56.512, 20.940], ["M9", 56.512, 26.273], ["M9", 121.312, 15.607], ["M9", 121.312, 20.940], ["M9", 121.312, 26.273], ["M9", 186.112, 15.607], ["M9", 186.112, 20.940], ["M9", 186.112, 26.273], ["M9", 196.912, 15.607], ["M9", 196.912, 20.940], ["M9", 196.912, 26.273], ["M9", 13.312, 50.607], ["M9", 13.312, 55.940], ["M9", 13.312, 61.273], ["M9", 78.112, 50.607], ["M9", 78.112, 55.940], ["M9", 78.112, 61.273], ["M9", 88.912, 50.607], ["M9", 88.912, 55.940], ["M9", 88.912, 61.273], ["M9", 153.712, 50.607], ["M9", 153.712, 55.940], ["M9", 153.712, 61.273], ["M9", 45.712, 85.607], ["M9", 45.712, 90.940], ["M9", 45.712, 96.273], ["M9", 56.512, 85.607], ["M9", 56.512, 90.940], ["M9", 56.512, 96.273], ["M9", 121.312, 85.607], ["M9", 121.312, 90.940], ["M9", 121.312, 96.273], ["M9", 186.112, 85.607], ["M9", 186.112, 90.940], ["M9", 186.112, 96.273], ["M9", 196.912, 85.607], ["M9", 196.912, 90.940], ["M9", 196.912, 96.273], ["M9", 13.312, 120.607], ["M9", 13.312, 125.940], ["M9", 13.312, 131.273], ["M9", 78.112, 120.607], ["M9", 78.112, 125.940], ["M9", 78.112, 131.273], ["M9", 88.912, 120.607], ["M9", 88.912, 125.940], ["M9", 88.912, 131.273], ["M9", 153.712, 120.607], ["M9", 153.712, 125.940], ["M9", 153.712, 131.273]]
