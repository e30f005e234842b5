# Each tile is fed where the row's M6 straps cross its M5 supply pins.

[power]
sources.VDD = [
  ["M5", 186.840, 66.315],
  ["M5", 184.140, 66.315],
  ["M5", 181.440, 66.315],
  ["M5", 178.740, 66.315],
  ["M5", 176.040, 66.315],
  ["M5", 173.340, 66.315],
  ["M5", 170.640, 66.315],
  ["M5", 167.940, 66.315],
  ["M5", 165.240, 66.315],
  ["M5", 162.540, 66.315],
  ["M5", 159.840, 66.315],
  ["M5", 157.140, 66.315],
  ["M5", 154.440, 66.315],
  ["M5", 151.740, 66.315],
  ["M5", 149.040, 66.315],
  ["M5", 146.340, 66.315],
  ["M5", 143.640, 66.315],
  ["M5", 140.940, 66.315],
  ["M5", 138.240, 66.315],
  ["M5", 135.540, 66.315],
  ["M5", 132.840, 66.315],
  ["M5", 130.140, 66.315],
  ["M5", 127.440, 66.315],
  ["M5", 124.740, 66.315],
  ["M5", 122.040, 66.315],
  ["M5", 119.340, 66.315],
  ["M5", 116.640, 66.315],
  ["M5", 113.940, 66.315],
  ["M5", 111.240, 66.315],
  ["M5", 108.540, 66.315],
  ["M5", 105.840, 66.315],
  ["M5", 103.140, 66.315],
  ["M5", 100.440, 66.315],
  ["M5", 97.740, 66.315],
  ["M5", 95.040, 66.315],
  ["M5", 92.340, 66.315],
  ["M5", 89.640, 66.315],
  ["M5", 86.940, 66.315],
  ["M5", 84.240, 66.315],
  ["M5", 81.540, 66.315],
  ["M5", 78.840, 66.315],
  ["M5", 76.140, 66.315],
  ["M5", 73.440, 66.315],
  ["M5", 70.740, 66.315],
  ["M5", 68.040, 66.315],
  ["M5", 65.340, 66.315],
  ["M5", 62.640, 66.315],
  ["M5", 59.940, 66.315],
  ["M5", 57.240, 66.315],
  ["M5", 54.540, 66.315],
  ["M5", 51.840, 66.315],
  ["M5", 49.140, 66.315],
  ["M5", 46.440, 66.315],
  ["M5", 43.740, 66.315],
  ["M5", 41.040, 66.315],
  ["M5", 38.340, 66.315],
  ["M5", 35.640, 66.315],
  ["M5", 32.940, 66.315],
  ["M5", 30.240, 66.315],
  ["M5", 27.540, 66.315],
  ["M5", 24.840, 66.315],
  ["M5", 22.140, 66.315],
  ["M5", 19.440, 66.315],
  ["M5", 16.740, 66.315],
  ["M5", 14.040, 66.315],
  ["M5", 11.340, 66.315],
  ["M5", 8.640, 66.315],
  ["M5", 5.940, 66.315],
  ["M5", 3.240, 66.315],
  ["M5", 186.840, 58.315],
  ["M5", 184.140, 58.315],
  ["M5", 181.440, 58.315],
  ["M5", 178.740, 58.315],
  ["M5", 176.040, 58.315],
  ["M5", 173.340, 58.315],
  ["M5", 170.640, 58.315],
  ["M5", 167.940, 58.315],
  ["M5", 165.240, 58.315],
  ["M5", 162.540, 58.315],
  ["M5", 159.840, 58.315],
  ["M5", 157.140, 58.315],
  ["M5", 154.440, 58.315],
  ["M5", 151.740, 58.315],
  ["M5", 149.040, 58.315],
  ["M5", 146.340, 58.315],
  ["M5", 143.640, 58.315],
  ["M5", 140.940, 58.315],
  ["M5", 138.240, 58.315],
  ["M5", 135.540, 58.315],
  ["M5", 132.840, 58.315],
  ["M5", 130.140, 58.315],
  ["M5", 127.440, 58.315],
  ["M5", 124.740, 58.315],
  ["M5", 122.040, 58.315],
  ["M5", 119.340, 58.315],
  ["M5", 116.640, 58.315],
  ["M5", 113.940, 58.315],
  ["M5", 111.240, 58.315],
  ["M5", 108.540, 58.315],
  ["M5", 105.840, 58.315],
  ["M5", 103.140, 58.315],
  ["M5", 100.440, 58.315],
  ["M5", 97.740, 58.315],
  ["M5", 95.040, 58.315],
  ["M5", 92.340, 58.315],
  ["M5", 89.640, 58.315],
  ["M5", 86.940, 58.315],
  ["M5", 84.240, 58.315],
  ["M5", 81.540, 58.315],
  ["M5", 78.840, 58.315],
  ["M5", 76.140, 58.315],
  ["M5", 73.440, 58.315],
  ["M5", 70.740, 58.315],
  ["M5", 68.040, 58.315],
  ["M5", 65.340, 58.315],
  ["M5", 62.640, 58.315],
  ["M5", 59.940, 58.315],
  ["M5", 57.240, 58.315],
  ["M5", 54.540, 58.315],
  ["M5", 51.840, 58.315],
  ["M5", 49.140, 58.315],
  ["M5", 46.440, 58.315],
  ["M5", 43.740, 58.315],
  ["M5", 41.040, 58.315],
  ["M5", 38.340, 58.315],
  ["M5", 35.640, 58.315],
  ["M5", 32.940, 58.315],
  ["M5", 30.240, 58.315],
  ["M5", 27.540, 58.315],
  ["M5", 24.840, 58.315],
  ["M5", 22.140, 58.315],
  ["M5", 19.440, 58.315],
  ["M5", 16.740, 58.315],
  ["M5", 14.040, 58.315],
  ["M5", 11.340, 58.315],
  ["M5", 8.640, 58.315],
  ["M5", 5.940, 58.315],
  ["M5", 3.240, 58.315],
  ["M5", 186.840, 50.315],
  ["M5", 184.140, 50.315],
  ["M5", 181.440, 50.315],
  ["M5", 178.740, 50.315],
  ["M5", 176.040, 50.315],
  ["M5", 173.340, 50.315],
  ["M5", 170.640, 50.315],
  ["M5", 167.940, 50.315],
  ["M5", 165.240, 50.315],
  ["M5", 162.540, 50.315],
  ["M5", 159.840, 50.315],
  ["M5", 157.140, 50.315],
  ["M5", 154.440, 50.315],
  ["M5", 151.740, 50.315],
  ["M5", 149.040, 50.315],
  ["M5", 146.340, 50.315],
  ["M5", 143.640, 50.315],
  ["M5", 140.940, 50.315],
  ["M5", 138.240, 50.315],
  ["M5", 135.540, 50.315],
  ["M5", 132.840, 50.315],
  ["M5", 130.140, 50.315],
  ["M5", 127.440, 50.315],
  ["M5", 124.740, 50.315],
  ["M5", 122.040, 50.315],
  ["M5", 119.340, 50.315],
  ["M5", 116.640, 50.315],
  ["M5", 113.940, 50.315],
  ["M5", 111.240, 50.315],
  ["M5", 108.540, 50.315],
  ["M5", 105.840, 50.315],
  ["M5", 103.140, 50.315],
  ["M5", 100.440, 50.315],
  ["M5", 97.740, 50.315],
  ["M5", 95.040, 50.315],
  ["M5", 92.340, 50.315],
  ["M5", 89.640, 50.315],
  ["M5", 86.940, 50.315],
  ["M5", 84.240, 50.315],
  ["M5", 81.540, 50.315],
  ["M5", 78.840, 50.315],
  ["M5", 76.140, 50.315],
  ["M5", 73.440, 50.315],
  ["M5", 70.740, 50.315],
  ["M5", 68.040, 50.315],
  ["M5", 65.340, 50.315],
  ["M5", 62.640, 50.315],
  ["M5", 59.940, 50.315],
  ["M5", 57.240, 50.315],
  ["M5", 54.540, 50.315],
  ["M5", 51.840, 50.315],
  ["M5", 49.140, 50.315],
  ["M5", 46.440, 50.315],
  ["M5", 43.740, 50.315],
  ["M5", 41.040, 50.315],
  ["M5", 38.340, 50.315],
  ["M5", 35.640, 50.315],
  ["M5", 32.940, 50.315],
  ["M5", 30.240, 50.315],
  ["M5", 27.540, 50.315],
  ["M5", 24.840, 50.315],
  ["M5", 22.140, 50.315],
  ["M5", 19.440, 50.315],
  ["M5", 16.740, 50.315],
  ["M5", 14.040, 50.315],
  ["M5", 11.340, 50.315],
  ["M5", 8.640, 50.315],
  ["M5", 5.940, 50.315],
  ["M5", 3.240, 50.315],
  ["M5", 186.840, 42.315],
  ["M5", 184.140, 42.315],
  ["M5", 181.440, 42.315],
  ["M5", 178.740, 42.315],
  ["M5", 176.040, 42.315],
  ["M5", 173.340, 42.315],
  ["M5", 170.640, 42.315],
  ["M5", 167.940, 42.315],
  ["M5", 165.240, 42.315],
  ["M5", 162.540, 42.315],
  ["M5", 159.840, 42.315],
  ["M5", 157.140, 42.315],
  ["M5", 154.440, 42.315],
  ["M5", 151.740, 42.315],
  ["M5", 149.040, 42.315],
  ["M5", 146.340, 42.315],
  ["M5", 143.640, 42.315],
  ["M5", 140.940, 42.315],
  ["M5", 138.240, 42.315],
  ["M5", 135.540, 42.315],
  ["M5", 132.840, 42.315],
  ["M5", 130.140, 42.315],
  ["M5", 127.440, 42.315],
  ["M5", 124.740, 42.315],
  ["M5", 122.040, 42.315],
  ["M5", 119.340, 42.315],
  ["M5", 116.640, 42.315],
  ["M5", 113.940, 42.315],
  ["M5", 111.240, 42.315],
  ["M5", 108.540, 42.315],
  ["M5", 105.840, 42.315],
  ["M5", 103.140, 42.315],
  ["M5", 100.440, 42.315],
  ["M5", 97.740, 42.315],
  ["M5", 95.040, 42.315],
  ["M5", 92.340, 42.315],
  ["M5", 89.640, 42.315],
  ["M5", 86.940, 42.315],
  ["M5", 84.240, 42.315],
  ["M5", 81.540, 42.315],
  ["M5", 78.840, 42.315],
  ["M5", 76.140, 42.315],
  ["M5", 73.440, 42.315],
  ["M5", 70.740, 42.315],
  ["M5", 68.040, 42.315],
  ["M5", 65.340, 42.315],
  ["M5", 62.640, 42.315],
  ["M5", 59.940, 42.315],
  ["M5", 57.240, 42.315],
  ["M5", 54.540, 42.315],
  ["M5", 51.840, 42.315],
  ["M5", 49.140, 42.315],
  ["M5", 46.440, 42.315],
  ["M5", 43.740, 42.315],
  ["M5", 41.040, 42.315],
  ["M5", 38.340, 42.315],
  ["M5", 35.640, 42.315],
  ["M5", 32.940, 42.315],
  ["M5", 30.240, 42.315],
  ["M5", 27.540, 42.315],
  ["M5", 24.840, 42.315],
  ["M5", 22.140, 42.315],
  ["M5", 19.440, 42.315],
  ["M5", 16.740, 42.315],
  ["M5", 14.040, 42.315],
  ["M5", 11.340, 42.315],
  ["M5", 8.640, 42.315],
  ["M5", 5.940, 42.315],
  ["M5", 3.240, 42.315],
  ["M5", 186.840, 34.315],
  ["M5", 184.140, 34.315],
  ["M5", 181.440, 34.315],
  ["M5", 178.740, 34.315],
  ["M5", 176.040, 34.315],
  ["M5", 173.340, 34.315],
  ["M5", 170.640, 34.315],
  ["M5", 167.940, 34.315],
  ["M5", 165.240, 34.315],
  ["M5", 162.540, 34.315],
  ["M5", 159.840, 34.315],
  ["M5", 157.140, 34.315],
  ["M5", 154.440, 34.315],
  ["M5", 151.740, 34.315],
  ["M5", 149.040, 34.315],
  ["M5", 146.340, 34.315],
  ["M5", 143.640, 34.315],
  ["M5", 140.940, 34.315],
  ["M5", 138.240, 34.315],
  ["M5", 135.540, 34.315],
  ["M5", 132.840, 34.315],
  ["M5", 130.140, 34.315],
  ["M5", 127.440, 34.315],
  ["M5", 124.740, 34.315],
  ["M5", 122.040, 34.315],
  ["M5", 119.340, 34.315],
  ["M5", 116.640, 34.315],
  ["M5", 113.940, 34.315],
  ["M5", 111.240, 34.315],
  ["M5", 108.540, 34.315],
  ["M5", 105.840, 34.315],
  ["M5", 103.140, 34.315],
  ["M5", 100.440, 34.315],
  ["M5", 97.740, 34.315],
  ["M5", 95.040, 34.315],
  ["M5", 92.340, 34.315],
  ["M5", 89.640, 34.315],
  ["M5", 86.940, 34.315],
  ["M5", 84.240, 34.315],
  ["M5", 81.540, 34.315],
  ["M5", 78.840, 34.315],
  ["M5", 76.140, 34.315],
  ["M5", 73.440, 34.315],
  ["M5", 70.740, 34.315],
  ["M5", 68.040, 34.315],
  ["M5", 65.340, 34.315],
  ["M5", 62.640, 34.315],
  ["M5", 59.940, 34.315],
  ["M5", 57.240, 34.315],
  ["M5", 54.540, 34.315],
  ["M5", 51.840, 34.315],
  ["M5", 49.140, 34.315],
  ["M5", 46.440, 34.315],
  ["M5", 43.740, 34.315],
  ["M5", 41.040, 34.315],
  ["M5", 38.340, 34.315],
  ["M5", 35.640, 34.315],
  ["M5", 32.940, 34.315],
  ["M5", 30.240, 34.315],
  ["M5", 27.540, 34.315],
  ["M5", 24.840, 34.315],
  ["M5", 22.140, 34.315],
  ["M5", 19.440, 34.315],
  ["M5", 16.740, 34.315],
  ["M5", 14.040, 34.315],
  ["M5", 11.340, 34.315],
  ["M5", 8.640, 34.315],
  ["M5", 5.940, 34.315],
  ["M5", 3.240, 34.315],
  ["M5", 186.840, 26.315],
  ["M5", 184.140, 26.315],
  ["M5", 181.440, 26.315],
  ["M5", 178.740, 26.315],
  ["M5", 176.040, 26.315],
  ["M5", 173.340, 26.315],
  ["M5", 170.640, 26.315],
  ["M5", 167.940, 26.315],
  ["M5", 165.240, 26.315],
  ["M5", 162.540, 26.315],
  ["M5", 159.840, 26.315],
  ["M5", 157.140, 26.315],
  ["M5", 154.440, 26.315],
  ["M5", 151.740, 26.315],
  ["M5", 149.040, 26.315],
  ["M5", 146.340, 26.315],
  ["M5", 143.640, 26.315],
  ["M5", 140.940, 26.315],
  ["M5", 138.240, 26.315],
  ["M5", 135.540, 26.315],
  ["M5", 132.840, 26.315],
  ["M5", 130.140, 26.315],
  ["M5", 127.440, 26.315],
  ["M5", 124.740, 26.315],
  ["M5", 122.040, 26.315],
  ["M5", 119.340, 26.315],
  ["M5", 116.640, 26.315],
  ["M5", 113.940, 26.315],
  ["M5", 111.240, 26.315],
  ["M5", 108.540, 26.315],
  ["M5", 105.840, 26.315],
  ["M5", 103.140, 26.315],
  ["M5", 100.440, 26.315],
  ["M5", 97.740, 26.315],
  ["M5", 95.040, 26.315],
  ["M5", 92.340, 26.315],
  ["M5", 89.640, 26.315],
  ["M5", 86.940, 26.315],
  ["M5", 84.240, 26.315],
  ["M5", 81.540, 26.315],
  ["M5", 78.840, 26.315],
  ["M5", 76.140, 26.315],
  ["M5", 73.440, 26.315],
  ["M5", 70.740, 26.315],
  ["M5", 68.040, 26.315],
  ["M5", 65.340, 26.315],
  ["M5", 62.640, 26.315],
  ["M5", 59.940, 26.315],
  ["M5", 57.240, 26.315],
  ["M5", 54.540, 26.315],
  ["M5", 51.840, 26.315],
  ["M5", 49.140, 26.315],
  ["M5", 46.440, 26.315],
  ["M5", 43.740, 26.315],
  ["M5", 41.040, 26.315],
  ["M5", 38.340, 26.315],
  ["M5", 35.640, 26.315],
  ["M5", 32.940, 26.315],
  ["M5", 30.240, 26.315],
  ["M5", 27.540, 26.315],
  ["M5", 24.840, 26.315],
  ["M5", 22.140, 26.315],
  ["M5", 19.440, 26.315],
  ["M5", 16.740, 26.315],
  ["M5", 14.040, 26.315],
  ["M5", 11.340, 26.315],
  ["M5", 8.640, 26.315],
  ["M5", 5.940, 26.315],
  ["M5", 3.240, 26.315],
  ["M5", 186.840, 18.315],
  ["M5", 184.140, 18.315],
  ["M5", 181.440, 18.315],
  ["M5", 178.740, 18.315],
  ["M5", 176.040, 18.315],
  ["M5", 173.340, 18.315],
  ["M5", 170.640, 18.315],
  ["M5", 167.940, 18.315],
  ["M5", 165.240, 18.315],
  ["M5", 162.540, 18.315],
  ["M5", 159.840, 18.315],
  ["M5", 157.140, 18.315],
  ["M5", 154.440, 18.315],
  ["M5", 151.740, 18.315],
  ["M5", 149.040, 18.315],
  ["M5", 146.340, 18.315],
  ["M5", 143.640, 18.315],
  ["M5", 140.940, 18.315],
  ["M5", 138.240, 18.315],
  ["M5", 135.540, 18.315],
  ["M5", 132.840, 18.315],
  ["M5", 130.140, 18.315],
  ["M5", 127.440, 18.315],
  ["M5", 124.740, 18.315],
  ["M5", 122.040, 18.315],
  ["M5", 119.340, 18.315],
  ["M5", 116.640, 18.315],
  ["M5", 113.940, 18.315],
  ["M5", 111.240, 18.315],
  ["M5", 108.540, 18.315],
  ["M5", 105.840, 18.315],
  ["M5", 103.140, 18.315],
  ["M5", 100.440, 18.315],
  ["M5", 97.740, 18.315],
  ["M5", 95.040, 18.315],
  ["M5", 92.340, 18.315],
  ["M5", 89.640, 18.315],
  ["M5", 86.940, 18.315],
  ["M5", 84.240, 18.315],
  ["M5", 81.540, 18.315],
  ["M5", 78.840, 18.315],
  ["M5", 76.140, 18.315],
  ["M5", 73.440, 18.315],
  ["M5", 70.740, 18.315],
  ["M5", 68.040, 18.315],
  ["M5", 65.340, 18.315],
  ["M5", 62.640, 18.315],
  ["M5", 59.940, 18.315],
  ["M5", 57.240, 18.315],
  ["M5", 54.540, 18.315],
  ["M5", 51.840, 18.315],
  ["M5", 49.140, 18.315],
  ["M5", 46.440, 18.315],
  ["M5", 43.740, 18.315],
  ["M5", 41.040, 18.315],
  ["M5", 38.340, 18.315],
  ["M5", 35.640, 18.315],
  ["M5", 32.940, 18.315],
  ["M5", 30.240, 18.315],
  ["M5", 27.540, 18.315],
  ["M5", 24.840, 18.315],
  ["M5", 22.140, 18.315],
  ["M5", 19.440, 18.315],
  ["M5", 16.740, 18.315],
  ["M5", 14.040, 18.315],
  ["M5", 11.340, 18.315],
  ["M5", 8.640, 18.315],
  ["M5", 5.940, 18.315],
  ["M5", 3.240, 18.315],
  ["M5", 186.840, 10.315],
  ["M5", 184.140, 10.315],
  ["M5", 181.440, 10.315],
  ["M5", 178.740, 10.315],
  ["M5", 176.040, 10.315],
  ["M5", 173.340, 10.315],
  ["M5", 170.640, 10.315],
  ["M5", 167.940, 10.315],
  ["M5", 165.240, 10.315],
  ["M5", 162.540, 10.315],
  ["M5", 159.840, 10.315],
  ["M5", 157.140, 10.315],
  ["M5", 154.440, 10.315],
  ["M5", 151.740, 10.315],
  ["M5", 149.040, 10.315],
  ["M5", 146.340, 10.315],
  ["M5", 143.640, 10.315],
  ["M5", 140.940, 10.315],
  ["M5", 138.240, 10.315],
  ["M5", 135.540, 10.315],
  ["M5", 132.840, 10.315],
  ["M5", 130.140, 10.315],
  ["M5", 127.440, 10.315],
  ["M5", 124.740, 10.315],
  ["M5", 122.040, 10.315],
  ["M5", 119.340, 10.315],
  ["M5", 116.640, 10.315],
  ["M5", 113.940, 10.315],
  ["M5", 111.240, 10.315],
  ["M5", 108.540, 10.315],
  ["M5", 105.840, 10.315],
  ["M5", 103.140, 10.315],
  ["M5", 100.440, 10.315],
  ["M5", 97.740, 10.315],
  ["M5", 95.040, 10.315],
  ["M5", 92.340, 10.315],
  ["M5", 89.640, 10.315],
  ["M5", 86.940, 10.315],
  ["M5", 84.240, 10.315],
  ["M5", 81.540, 10.315],
  ["M5", 78.840, 10.315],
  ["M5", 76.140, 10.315],
  ["M5", 73.440, 10.315],
  ["M5", 70.740, 10.315],
  ["M5", 68.040, 10.315],
  ["M5", 65.340, 10.315],
  ["M5", 62.640, 10.315],
  ["M5", 59.940, 10.315],
  ["M5", 57.240, 10.315],
  ["M5", 54.540, 10.315],
  ["M5", 51.840, 10.315],
  ["M5", 49.140, 10.315],
  ["M5", 46.440, 10.315],
  ["M5", 43.740, 10.315],
  ["M5", 41.040, 10.315],
  ["M5", 38.340, 10.315],
  ["M5", 35.640, 10.315],
  ["M5", 32.940, 10.315],
  ["M5", 30.240, 10.315],
  ["M5", 27.540, 10.315],
  ["M5", 24.840, 10.315],
  ["M5", 22.140, 10.315],
  ["M5", 19.440, 10.315],
  ["M5", 16.740, 10.315],
  ["M5", 14.040, 10.315],
  ["M5", 11.340, 10.315],
  ["M5", 8.640, 10.315],
  ["M5", 5.940, 10.315],
  ["M5", 3.240, 10.315],
  ["M5", 186.840, 2.315],
  ["M5", 184.140, 2.315],
  ["M5", 181.440, 2.315],
  ["M5", 178.740, 2.315],
  ["M5", 176.040, 2.315],
  ["M5", 173.340, 2.315],
  ["M5", 170.640, 2.315],
  ["M5", 167.940, 2.315],
  ["M5", 165.240, 2.315],
  ["M5", 162.540, 2.315],
  ["M5", 159.840, 2.315],
  ["M5", 157.140, 2.315],
  ["M5", 154.440, 2.315],
  ["M5", 151.740, 2.315],
  ["M5", 149.040, 2.315],
  ["M5", 146.340, 2.315],
  ["M5", 143.640, 2.315],
  ["M5", 140.940, 2.315],
  ["M5", 138.240, 2.315],
  ["M5", 135.540, 2.315],
  ["M5", 132.840, 2.315],
  ["M5", 130.140, 2.315],
  ["M5", 127.440, 2.315],
  ["M5", 124.740, 2.315],
  ["M5", 122.040, 2.315],
  ["M5", 119.340, 2.315],
  ["M5", 116.640, 2.315],
  ["M5", 113.940, 2.315],
  ["M5", 111.240, 2.315],
  ["M5", 108.540, 2.315],
  ["M5", 105.840, 2.315],
  ["M5", 103.140, 2.315],
  ["M5", 100.440, 2.315],
  ["M5", 97.740, 2.315],
  ["M5", 95.040, 2.315],
  ["M5", 92.340, 2.315],
  ["M5", 89.640, 2.315],
  ["M5", 86.940, 2.315],
  ["M5", 84.240, 2.315],
  ["M5", 81.540, 2.315],
  ["M5", 78.840, 2.315],
  ["M5", 76.140, 2.315],
  ["M5", 73.440, 2.315],
  ["M5", 70.740, 2.315],
  ["M5", 68.040, 2.315],
  ["M5", 65.340, 2.315],
  ["M5", 62.640, 2.315],
  ["M5", 59.940, 2.315],
  ["M5", 57.240, 2.315],
  ["M5", 54.540, 2.315],
  ["M5", 51.840, 2.315],
  ["M5", 49.140, 2.315],
  ["M5", 46.440, 2.315],
  ["M5", 43.740, 2.315],
  ["M5", 41.040, 2.315],
  ["M5", 38.340, 2.315],
  ["M5", 35.640, 2.315],
  ["M5", 32.940, 2.315],
  ["M5", 30.240, 2.315],
  ["M5", 27.540, 2.315],
  ["M5", 24.840, 2.315],
  ["M5", 22.140, 2.315],
  ["M5", 19.440, 2.315],
  ["M5", 16.740, 2.315],
  ["M5", 14.040, 2.315],
  ["M5", 11.340, 2.315],
  ["M5", 8.640, 2.315],
  ["M5", 5.940, 2.315],
  ["M5", 3.240, 2.315],
]
sources.VSS = [
  ["M5", 187.032, 70.315],
  ["M5", 184.332, 70.315],
  ["M5", 181.632, 70.315],
  ["M5", 178.932, 70.315],
  ["M5", 176.232, 70.315],
  ["M5", 173.532, 70.315],
  ["M5", 170.832, 70.315],
  ["M5", 168.132, 70.315],
  ["M5", 165.432, 70.315],
  ["M5", 162.732, 70.315],
  ["M5", 160.032, 70.315],
  ["M5", 157.332, 70.315],
  ["M5", 154.632, 70.315],
  ["M5", 151.932, 70.315],
  ["M5", 149.232, 70.315],
  ["M5", 146.532, 70.315],
  ["M5", 143.832, 70.315],
  ["M5", 141.132, 70.315],
  ["M5", 138.432, 70.315],
  ["M5", 135.732, 70.315],
  ["M5", 133.032, 70.315],
  ["M5", 130.332, 70.315],
  ["M5", 127.632, 70.315],
  ["M5", 124.932, 70.315],
  ["M5", 122.232, 70.315],
  ["M5", 119.532, 70.315],
  ["M5", 116.832, 70.315],
  ["M5", 114.132, 70.315],
  ["M5", 111.432, 70.315],
  ["M5", 108.732, 70.315],
  ["M5", 106.032, 70.315],
  ["M5", 103.332, 70.315],
  ["M5", 100.632, 70.315],
  ["M5", 97.932, 70.315],
  ["M5", 95.232, 70.315],
  ["M5", 92.532, 70.315],
  ["M5", 89.832, 70.315],
  ["M5", 87.132, 70.315],
  ["M5", 84.432, 70.315],
  ["M5", 81.732, 70.315],
  ["M5", 79.032, 70.315],
  ["M5", 76.332, 70.315],
  ["M5", 73.632, 70.315],
  ["M5", 70.932, 70.315],
  ["M5", 68.232, 70.315],
  ["M5", 65.532, 70.315],
  ["M5", 62.832, 70.315],
  ["M5", 60.132, 70.315],
  ["M5", 57.432, 70.315],
  ["M5", 54.732, 70.315],
  ["M5", 52.032, 70.315],
  ["M5", 49.332, 70.315],
  ["M5", 46.632, 70.315],
  ["M5", 43.932, 70.315],
  ["M5", 41.232, 70.315],
  ["M5", 38.532, 70.315],
  ["M5", 35.832, 70.315],
  ["M5", 33.132, 70.315],
  ["M5", 30.432, 70.315],
  ["M5", 27.732, 70.315],
  ["M5", 25.032, 70.315],
  ["M5", 22.332, 70.315],
  ["M5", 19.632, 70.315],
  ["M5", 16.932, 70.315],
  ["M5", 14.232, 70.315],
  ["M5", 11.532, 70.315],
  ["M5", 8.832, 70.315],
  ["M5", 6.132, 70.315],
  ["M5", 3.432, 70.315],
  ["M5", 187.032, 62.315],
  ["M5", 184.332, 62.315],
  ["M5", 181.632, 62.315],
  ["M5", 178.932, 62.315],
  ["M5", 176.232, 62.315],
  ["M5", 173.532, 62.315],
  ["M5", 170.832, 62.315],
  ["M5", 168.132, 62.315],
  ["M5", 165.432, 62.315],
  ["M5", 162.732, 62.315],
  ["M5", 160.032, 62.315],
  ["M5", 157.332, 62.315],
  ["M5", 154.632, 62.315],
  ["M5", 151.932, 62.315],
  ["M5", 149.232, 62.315],
  ["M5", 146.532, 62.315],
  ["M5", 143.832, 62.315],
  ["M5", 141.132, 62.315],
  ["M5", 138.432, 62.315],
  ["M5", 135.732, 62.315],
  ["M5", 133.032, 62.315],
  ["M5", 130.332, 62.315],
  ["M5", 127.632, 62.315],
  ["M5", 124.932, 62.315],
  ["M5", 122.232, 62.315],
  ["M5", 119.532, 62.315],
  ["M5", 116.832, 62.315],
  ["M5", 114.132, 62.315],
  ["M5", 111.432, 62.315],
  ["M5", 108.732, 62.315],
  ["M5", 106.032, 62.315],
  ["M5", 103.332, 62.315],
  ["M5", 100.632, 62.315],
  ["M5", 97.932, 62.315],
  ["M5", 95.232, 62.315],
  ["M5", 92.532, 62.315],
  ["M5", 89.832, 62.315],
  ["M5", 87.132, 62.315],
  ["M5", 84.432, 62.315],
  ["M5", 81.732, 62.315],
  ["M5", 79.032, 62.315],
  ["M5", 76.332, 62.315],
  ["M5", 73.632, 62.315],
  ["M5", 70.932, 62.315],
  ["M5", 68.232, 62.315],
  ["M5", 65.532, 62.315],
  ["M5", 62.832, 62.315],
  ["M5", 60.132, 62.315],
  ["M5", 57.432, 62.315],
  ["M5", 54.732, 62.315],
  ["M5", 52.032, 62.315],
  ["M5", 49.332, 62.315],
  ["M5", 46.632, 62.315],
  ["M5", 43.932, 62.315],
  ["M5", 41.232, 62.315],
  ["M5", 38.532, 62.315],
  ["M5", 35.832, 62.315],
  ["M5", 33.132, 62.315],
  ["M5", 30.432, 62.315],
  ["M5", 27.732, 62.315],
  ["M5", 25.032, 62.315],
  ["M5", 22.332, 62.315],
  ["M5", 19.632, 62.315],
  ["M5", 16.932, 62.315],
  ["M5", 14.232, 62.315],
  ["M5", 11.532, 62.315],
  ["M5", 8.832, 62.315],
  ["M5", 6.132, 62.315],
  ["M5", 3.432, 62.315],
  ["M5", 187.032, 54.315],
  ["M5", 184.332, 54.315],
  ["M5", 181.632, 54.315],
  ["M5", 178.932, 54.315],
  ["M5", 176.232, 54.315],
  ["M5", 173.532, 54.315],
  ["M5", 170.832, 54.315],
  ["M5", 168.132, 54.315],
  ["M5", 165.432, 54.315],
  ["M5", 162.732, 54.315],
  ["M5", 160.032, 54.315],
  ["M5", 157.332, 54.315],
  ["M5", 154.632, 54.315],
  ["M5", 151.932, 54.315],
  ["M5", 149.232, 54.315],
  ["M5", 146.532, 54.315],
  ["M5", 143.832, 54.315],
  ["M5", 141.132, 54.315],
  ["M5", 138.432, 54.315],
  ["M5", 135.732, 54.315],
  ["M5", 133.032, 54.315],
  ["M5", 130.332, 54.315],
  ["M5", 127.632, 54.315],
  ["M5", 124.932, 54.315],
  ["M5", 122.232, 54.315],
  ["M5", 119.532, 54.315],
  ["M5", 116.832, 54.315],
  ["M5", 114.132, 54.315],
  ["M5", 111.432, 54.315],
  ["M5", 108.732, 54.315],
  ["M5", 106.032, 54.315],
  ["M5", 103.332, 54.315],
  ["M5", 100.632, 54.315],
  ["M5", 97.932, 54.315],
  ["M5", 95.232, 54.315],
  ["M5", 92.532, 54.315],
  ["M5", 89.832, 54.315],
  ["M5", 87.132, 54.315],
  ["M5", 84.432, 54.315],
  ["M5", 81.732, 54.315],
  ["M5", 79.032, 54.315],
  ["M5", 76.332, 54.315],
  ["M5", 73.632, 54.315],
  ["M5", 70.932, 54.315],
  ["M5", 68.232, 54.315],
  ["M5", 65.532, 54.315],
  ["M5", 62.832, 54.315],
  ["M5", 60.132, 54.315],
  ["M5", 57.432, 54.315],
  ["M5", 54.732, 54.315],
  ["M5", 52.032, 54.315],
  ["M5", 49.332, 54.315],
  ["M5", 46.632, 54.315],
  ["M5", 43.932, 54.315],
  ["M5", 41.232, 54.315],
  ["M5", 38.532, 54.315],
  ["M5", 35.832, 54.315],
  ["M5", 33.132, 54.315],
  ["M5", 30.432, 54.315],
  ["M5", 27.732, 54.315],
  ["M5", 25.032, 54.315],
  ["M5", 22.332, 54.315],
  ["M5", 19.632, 54.315],
  ["M5", 16.932, 54.315],
  ["M5", 14.232, 54.315],
  ["M5", 11.532, 54.315],
  ["M5", 8.832, 54.315],
  ["M5", 6.132, 54.315],
  ["M5", 3.432, 54.315],
  ["M5", 187.032, 46.315],
  ["M5", 184.332, 46.315],
  ["M5", 181.632, 46.315],
  ["M5", 178.932, 46.315],
  ["M5", 176.232, 46.315],
  ["M5", 173.532, 46.315],
  ["M5", 170.832, 46.315],
  ["M5", 168.132, 46.315],
  ["M5", 165.432, 46.315],
  ["M5", 162.732, 46.315],
  ["M5", 160.032, 46.315],
  ["M5", 157.332, 46.315],
  ["M5", 154.632, 46.315],
  ["M5", 151.932, 46.315],
  ["M5", 149.232, 46.315],
  ["M5", 146.532, 46.315],
  ["M5", 143.832, 46.315],
  ["M5", 141.132, 46.315],
  ["M5", 138.432, 46.315],
  ["M5", 135.732, 46.315],
  ["M5", 133.032, 46.315],
  ["M5", 130.332, 46.315],
  ["M5", 127.632, 46.315],
  ["M5", 124.932, 46.315],
  ["M5", 122.232, 46.315],
  ["M5", 119.532, 46.315],
  ["M5", 116.832, 46.315],
  ["M5", 114.132, 46.315],
  ["M5", 111.432, 46.315],
  ["M5", 108.732, 46.315],
  ["M5", 106.032, 46.315],
  ["M5", 103.332, 46.315],
  ["M5", 100.632, 46.315],
  ["M5", 97.932, 46.315],
  ["M5", 95.232, 46.315],
  ["M5", 92.532, 46.315],
  ["M5", 89.832, 46.315],
  ["M5", 87.132, 46.315],
  ["M5", 84.432, 46.315],
  ["M5", 81.732, 46.315],
  ["M5", 79.032, 46.315],
  ["M5", 76.332, 46.315],
  ["M5", 73.632, 46.315],
  ["M5", 70.932, 46.315],
  ["M5", 68.232, 46.315],
  ["M5", 65.532, 46.315],
  ["M5", 62.832, 46.315],
  ["M5", 60.132, 46.315],
  ["M5", 57.432, 46.315],
  ["M5", 54.732, 46.315],
  ["M5", 52.032, 46.315],
  ["M5", 49.332, 46.315],
  ["M5", 46.632, 46.315],
  ["M5", 43.932, 46.315],
  ["M5", 41.232, 46.315],
  ["M5", 38.532, 46.315],
  ["M5", 35.832, 46.315],
  ["M5", 33.132, 46.315],
  ["M5", 30.432, 46.315],
  ["M5", 27.732, 46.315],
  ["M5", 25.032, 46.315],
  ["M5", 22.332, 46.315],
  ["M5", 19.632, 46.315],
  ["M5", 16.932, 46.315],
  ["M5", 14.232, 46.315],
  ["M5", 11.532, 46.315],
  ["M5", 8.832, 46.315],
  ["M5", 6.132, 46.315],
  ["M5", 3.432, 46.315],
  ["M5", 187.032, 38.315],
  ["M5", 184.332, 38.315],
  ["M5", 181.632, 38.315],
  ["M5", 178.932, 38.315],
  ["M5", 176.232, 38.315],
  ["M5", 173.532, 38.315],
  ["M5", 170.832, 38.315],
  ["M5", 168.132, 38.315],
  ["M5", 165.432, 38.315],
  ["M5", 162.732, 38.315],
  ["M5", 160.032, 38.315],
  ["M5", 157.332, 38.315],
  ["M5", 154.632, 38.315],
  ["M5", 151.932, 38.315],
  ["M5", 149.232, 38.315],
  ["M5", 146.532, 38.315],
  ["M5", 143.832, 38.315],
  ["M5", 141.132, 38.315],
  ["M5", 138.432, 38.315],
  ["M5", 135.732, 38.315],
  ["M5", 133.032, 38.315],
  ["M5", 130.332, 38.315],
  ["M5", 127.632, 38.315],
  ["M5", 124.932, 38.315],
  ["M5", 122.232, 38.315],
  ["M5", 119.532, 38.315],
  ["M5", 116.832, 38.315],
  ["M5", 114.132, 38.315],
  ["M5", 111.432, 38.315],
  ["M5", 108.732, 38.315],
  ["M5", 106.032, 38.315],
  ["M5", 103.332, 38.315],
  ["M5", 100.632, 38.315],
  ["M5", 97.932, 38.315],
  ["M5", 95.232, 38.315],
  ["M5", 92.532, 38.315],
  ["M5", 89.832, 38.315],
  ["M5", 87.132, 38.315],
  ["M5", 84.432, 38.315],
  ["M5", 81.732, 38.315],
  ["M5", 79.032, 38.315],
  ["M5", 76.332, 38.315],
  ["M5", 73.632, 38.315],
  ["M5", 70.932, 38.315],
  ["M5", 68.232, 38.315],
  ["M5", 65.532, 38.315],
  ["M5", 62.832, 38.315],
  ["M5", 60.132, 38.315],
  ["M5", 57.432, 38.315],
  ["M5", 54.732, 38.315],
  ["M5", 52.032, 38.315],
  ["M5", 49.332, 38.315],
  ["M5", 46.632, 38.315],
  ["M5", 43.932, 38.315],
  ["M5", 41.232, 38.315],
  ["M5", 38.532, 38.315],
  ["M5", 35.832, 38.315],
  ["M5", 33.132, 38.315],
  ["M5", 30.432, 38.315],
  ["M5", 27.732, 38.315],
  ["M5", 25.032, 38.315],
  ["M5", 22.332, 38.315],
  ["M5", 19.632, 38.315],
  ["M5", 16.932, 38.315],
  ["M5", 14.232, 38.315],
  ["M5", 11.532, 38.315],
  ["M5", 8.832, 38.315],
  ["M5", 6.132, 38.315],
  ["M5", 3.432, 38.315],
  ["M5", 187.032, 30.315],
  ["M5", 184.332, 30.315],
  ["M5", 181.632, 30.315],
  ["M5", 178.932, 30.315],
  ["M5", 176.232, 30.315],
  ["M5", 173.532, 30.315],
  ["M5", 170.832, 30.315],
  ["M5", 168.132, 30.315],
  ["M5", 165.432, 30.315],
  ["M5", 162.732, 30.315],
  ["M5", 160.032, 30.315],
  ["M5", 157.332, 30.315],
  ["M5", 154.632, 30.315],
  ["M5", 151.932, 30.315],
  ["M5", 149.232, 30.315],
  ["M5", 146.532, 30.315],
  ["M5", 143.832, 30.315],
  ["M5", 141.132, 30.315],
  ["M5", 138.432, 30.315],
  ["M5", 135.732, 30.315],
  ["M5", 133.032, 30.315],
  ["M5", 130.332, 30.315],
  ["M5", 127.632, 30.315],
  ["M5", 124.932, 30.315],
  ["M5", 122.232, 30.315],
  ["M5", 119.532, 30.315],
  ["M5", 116.832, 30.315],
  ["M5", 114.132, 30.315],
  ["M5", 111.432, 30.315],
  ["M5", 108.732, 30.315],
  ["M5", 106.032, 30.315],
  ["M5", 103.332, 30.315],
  ["M5", 100.632, 30.315],
  ["M5", 97.932, 30.315],
  ["M5", 95.232, 30.315],
  ["M5", 92.532, 30.315],
  ["M5", 89.832, 30.315],
  ["M5", 87.132, 30.315],
  ["M5", 84.432, 30.315],
  ["M5", 81.732, 30.315],
  ["M5", 79.032, 30.315],
  ["M5", 76.332, 30.315],
  ["M5", 73.632, 30.315],
  ["M5", 70.932, 30.315],
  ["M5", 68.232, 30.315],
  ["M5", 65.532, 30.315],
  ["M5", 62.832, 30.315],
  ["M5", 60.132, 30.315],
  ["M5", 57.432, 30.315],
  ["M5", 54.732, 30.315],
  ["M5", 52.032, 30.315],
  ["M5", 49.332, 30.315],
  ["M5", 46.632, 30.315],
  ["M5", 43.932, 30.315],
  ["M5", 41.232, 30.315],
  ["M5", 38.532, 30.315],
  ["M5", 35.832, 30.315],
  ["M5", 33.132, 30.315],
  ["M5", 30.432, 30.315],
  ["M5", 27.732, 30.315],
  ["M5", 25.032, 30.315],
  ["M5", 22.332, 30.315],
  ["M5", 19.632, 30.315],
  ["M5", 16.932, 30.315],
  ["M5", 14.232, 30.315],
  ["M5", 11.532, 30.315],
  ["M5", 8.832, 30.315],
  ["M5", 6.132, 30.315],
  ["M5", 3.432, 30.315],
  ["M5", 187.032, 22.315],
  ["M5", 184.332, 22.315],
  ["M5", 181.632, 22.315],
  ["M5", 178.932, 22.315],
  ["M5", 176.232, 22.315],
  ["M5", 173.532, 22.315],
  ["M5", 170.832, 22.315],
  ["M5", 168.132, 22.315],
  ["M5", 165.432, 22.315],
  ["M5", 162.732, 22.315],
  ["M5", 160.032, 22.315],
  ["M5", 157.332, 22.315],
  ["M5", 154.632, 22.315],
  ["M5", 151.932, 22.315],
  ["M5", 149.232, 22.315],
  ["M5", 146.532, 22.315],
  ["M5", 143.832, 22.315],
  ["M5", 141.132, 22.315],
  ["M5", 138.432, 22.315],
  ["M5", 135.732, 22.315],
  ["M5", 133.032, 22.315],
  ["M5", 130.332, 22.315],
  ["M5", 127.632, 22.315],
  ["M5", 124.932, 22.315],
  ["M5", 122.232, 22.315],
  ["M5", 119.532, 22.315],
  ["M5", 116.832, 22.315],
  ["M5", 114.132, 22.315],
  ["M5", 111.432, 22.315],
  ["M5", 108.732, 22.315],
  ["M5", 106.032, 22.315],
  ["M5", 103.332, 22.315],
  ["M5", 100.632, 22.315],
  ["M5", 97.932, 22.315],
  ["M5", 95.232, 22.315],
  ["M5", 92.532, 22.315],
  ["M5", 89.832, 22.315],
  ["M5", 87.132, 22.315],
  ["M5", 84.432, 22.315],
  ["M5", 81.732, 22.315],
  ["M5", 79.032, 22.315],
  ["M5", 76.332, 22.315],
  ["M5", 73.632, 22.315],
  ["M5", 70.932, 22.315],
  ["M5", 68.232, 22.315],
  ["M5", 65.532, 22.315],
  ["M5", 62.832, 22.315],
  ["M5", 60.132, 22.315],
  ["M5", 57.432, 22.315],
  ["M5", 54.732, 22.315],
  ["M5", 52.032, 22.315],
  ["M5", 49.332, 22.315],
  ["M5", 46.632, 22.315],
  ["M5", 43.932, 22.315],
  ["M5", 41.232, 22.315],
  ["M5", 38.532, 22.315],
  ["M5", 35.832, 22.315],
  ["M5", 33.132, 22.315],
  ["M5", 30.432, 22.315],
  ["M5", 27.732, 22.315],
  ["M5", 25.032, 22.315],
  ["M5", 22.332, 22.315],
  ["M5", 19.632, 22.315],
  ["M5", 16.932, 22.315],
  ["M5", 14.232, 22.315],
  ["M5", 11.532, 22.315],
  ["M5", 8.832, 22.315],
  ["M5", 6.132, 22.315],
  ["M5", 3.432, 22.315],
  ["M5", 187.032, 14.315],
  ["M5", 184.332, 14.315],
  ["M5", 181.632, 14.315],
  ["M5", 178.932, 14.315],
  ["M5", 176.232, 14.315],
  ["M5", 173.532, 14.315],
  ["M5", 170.832, 14.315],
  ["M5", 168.132, 14.315],
  ["M5", 165.432, 14.315],
  ["M5", 162.732, 14.315],
  ["M5", 160.032, 14.315],
  ["M5", 157.332, 14.315],
  ["M5", 154.632, 14.315],
  ["M5", 151.932, 14.315],
  ["M5", 149.232, 14.315],
  ["M5", 146.532, 14.315],
  ["M5", 143.832, 14.315],
  ["M5", 141.132, 14.315],
  ["M5", 138.432, 14.315],
  ["M5", 135.732, 14.315],
  ["M5", 133.032, 14.315],
  ["M5", 130.332, 14.315],
  ["M5", 127.632, 14.315],
  ["M5", 124.932, 14.315],
  ["M5", 122.232, 14.315],
  ["M5", 119.532, 14.315],
  ["M5", 116.832, 14.315],
  ["M5", 114.132, 14.315],
  ["M5", 111.432, 14.315],
  ["M5", 108.732, 14.315],
  ["M5", 106.032, 14.315],
  ["M5", 103.332, 14.315],
  ["M5", 100.632, 14.315],
  ["M5", 97.932, 14.315],
  ["M5", 95.232, 14.315],
  ["M5", 92.532, 14.315],
  ["M5", 89.832, 14.315],
  ["M5", 87.132, 14.315],
  ["M5", 84.432, 14.315],
  ["M5", 81.732, 14.315],
  ["M5", 79.032, 14.315],
  ["M5", 76.332, 14.315],
  ["M5", 73.632, 14.315],
  ["M5", 70.932, 14.315],
  ["M5", 68.232, 14.315],
  ["M5", 65.532, 14.315],
  ["M5", 62.832, 14.315],
  ["M5", 60.132, 14.315],
  ["M5", 57.432, 14.315],
  ["M5", 54.732, 14.315],
  ["M5", 52.032, 14.315],
  ["M5", 49.332, 14.315],
  ["M5", 46.632, 14.315],
  ["M5", 43.932, 14.315],
  ["M5", 41.232, 14.315],
  ["M5", 38.532, 14.315],
  ["M5", 35.832, 14.315],
  ["M5", 33.132, 14.315],
  ["M5", 30.432, 14.315],
  ["M5", 27.732, 14.315],
  ["M5", 25.032, 14.315],
  ["M5", 22.332, 14.315],
  ["M5", 19.632, 14.315],
  ["M5", 16.932, 14.315],
  ["M5", 14.232, 14.315],
  ["M5", 11.532, 14.315],
  ["M5", 8.832, 14.315],
  ["M5", 6.132, 14.315],
  ["M5", 3.432, 14.315],
  ["M5", 187.032, 6.315],
  ["M5", 184.332, 6.315],
  ["M5", 181.632, 6.315],
  ["M5", 178.932, 6.315],
  ["M5", 176.232, 6.315],
  ["M5", 173.532, 6.315],
  ["M5", 170.832, 6.315],
  ["M5", 168.132, 6.315],
  ["M5", 165.432, 6.315],
  ["M5", 162.732, 6.315],
  ["M5", 160.032, 6.315],
  ["M5", 157.332, 6.315],
  ["M5", 154.632, 6.315],
  ["M5", 151.932, 6.315],
  ["M5", 149.232, 6.315],
  ["M5", 146.532, 6.315],
  ["M5", 143.832, 6.315],
  ["M5", 141.132, 6.315],
  ["M5", 138.432, 6.315],
  ["M5", 135.732, 6.315],
  ["M5", 133.032, 6.315],
  ["M5", 130.332, 6.315],
  ["M5", 127.632, 6.315],
  ["M5", 124.932, 6.315],
  ["M5", 122.232, 6.315],
  ["M5", 119.532, 6.315],
  ["M5", 116.832, 6.315],
  ["M5", 114.132, 6.315],
  ["M5", 111.432, 6.315],
  ["M5", 108.732, 6.315],
  ["M5", 106.032, 6.315],
  ["M5", 103.332, 6.315],
  ["M5", 100.632, 6.315],
  ["M5", 97.932, 6.315],
  ["M5", 95.232, 6.315],
  ["M5", 92.532, 6.315],
  ["M5", 89.832, 6.315],
  ["M5", 87.132, 6.315],
  ["M5", 84.432, 6.315],
  ["M5", 81.732, 6.315],
  ["M5", 79.032, 6.315],
  ["M5", 76.332, 6.315],
  ["M5", 73.632, 6.315],
  ["M5", 70.932, 6.315],
  ["M5", 68.232, 6.315],
  ["M5", 65.532, 6.315],
  ["M5", 62.832, 6.315],
  ["M5", 60.132, 6.315],
  ["M5", 57.432, 6.315],
  ["M5", 54.732, 6.315],
  ["M5", 52.032, 6.315],
  ["M5", 49.332, 6.315],
  ["M5", 46.632, 6.315],
  ["M5", 43.932, 6.315],
  ["M5", 41.232, 6.315],
  ["M5", 38.532, 6.315],
  ["M5", 35.832, 6.315],
  ["M5", 33.132, 6.315],
  ["M5", 30.432, 6.315],
  ["M5", 27.732, 6.315],
  ["M5", 25.032, 6.315],
  ["M5", 22.332, 6.315],
  ["M5", 19.632, 6.315],
  ["M5", 16.932, 6.315],
  ["M5", 14.232, 6.315],
  ["M5", 11.532, 6.315],
  ["M5", 8.832, 6.315],
  ["M5", 6.132, 6.315],
  ["M5", 3.432, 6.315],
]
