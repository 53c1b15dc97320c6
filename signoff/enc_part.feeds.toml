# Feed points of enc_part at the top's M7 straps, every 5.4 um per net, written by flow/enc_part/ir_estimate.tcl
[power]
sources.VDD = [
  ["M6", 2.538, 110.247],
  ["M6", 7.938, 110.247],
  ["M6", 13.338, 110.247],
  ["M6", 18.738, 110.247],
  ["M6", 24.138, 110.247],
  ["M6", 29.538, 110.247],
  ["M6", 34.938, 110.247],
  ["M6", 40.338, 110.247],
  ["M6", 45.738, 110.247],
  ["M6", 51.138, 110.247],
  ["M6", 56.538, 110.247],
  ["M6", 61.938, 110.247],
  ["M6", 67.338, 110.247],
  ["M6", 72.738, 110.247],
  ["M6", 78.138, 110.247],
  ["M6", 83.538, 110.247],
  ["M6", 88.938, 110.247],
  ["M6", 94.338, 110.247],
  ["M6", 99.738, 110.247],
  ["M6", 105.138, 110.247],
  ["M6", 110.538, 110.247],
  ["M6", 115.938, 110.247],
  ["M6", 121.338, 110.247],
  ["M6", 126.738, 110.247],
  ["M6", 132.138, 110.247],
  ["M6", 137.538, 110.247],
  ["M6", 142.938, 110.247],
  ["M6", 148.338, 110.247],
  ["M6", 153.738, 110.247],
  ["M6", 159.138, 110.247],
  ["M6", 164.538, 110.247],
  ["M6", 169.938, 110.247],
  ["M6", 175.338, 110.247],
  ["M6", 180.738, 110.247],
  ["M6", 186.138, 110.247],
  ["M6", 191.538, 110.247],
  ["M6", 196.938, 110.247],
  ["M6", 202.338, 110.247],
  ["M6", 207.738, 110.247],
  ["M6", 213.138, 110.247],
  ["M6", 218.538, 110.247],
  ["M6", 2.538, 104.847],
  ["M6", 7.938, 104.847],
  ["M6", 13.338, 104.847],
  ["M6", 18.738, 104.847],
  ["M6", 24.138, 104.847],
  ["M6", 29.538, 104.847],
  ["M6", 34.938, 104.847],
  ["M6", 40.338, 104.847],
  ["M6", 45.738, 104.847],
  ["M6", 51.138, 104.847],
  ["M6", 56.538, 104.847],
  ["M6", 61.938, 104.847],
  ["M6", 67.338, 104.847],
  ["M6", 72.738, 104.847],
  ["M6", 78.138, 104.847],
  ["M6", 83.538, 104.847],
  ["M6", 88.938, 104.847],
  ["M6", 94.338, 104.847],
  ["M6", 99.738, 104.847],
  ["M6", 105.138, 104.847],
  ["M6", 110.538, 104.847],
  ["M6", 115.938, 104.847],
  ["M6", 121.338, 104.847],
  ["M6", 126.738, 104.847],
  ["M6", 132.138, 104.847],
  ["M6", 137.538, 104.847],
  ["M6", 142.938, 104.847],
  ["M6", 148.338, 104.847],
  ["M6", 153.738, 104.847],
  ["M6", 159.138, 104.847],
  ["M6", 164.538, 104.847],
  ["M6", 169.938, 104.847],
  ["M6", 175.338, 104.847],
  ["M6", 180.738, 104.847],
  ["M6", 186.138, 104.847],
  ["M6", 191.538, 104.847],
  ["M6", 196.938, 104.847],
  ["M6", 202.338, 104.847],
  ["M6", 207.738, 104.847],
  ["M6", 213.138, 104.847],
  ["M6", 218.538, 104.847],
  ["M6", 2.538, 99.447],
  ["M6", 7.938, 99.447],
  ["M6", 13.338, 99.447],
  ["M6", 18.738, 99.447],
  ["M6", 24.138, 99.447],
  ["M6", 29.538, 99.447],
  ["M6", 34.938, 99.447],
  ["M6", 40.338, 99.447],
  ["M6", 45.738, 99.447],
  ["M6", 51.138, 99.447],
  ["M6", 56.538, 99.447],
  ["M6", 61.938, 99.447],
  ["M6", 67.338, 99.447],
  ["M6", 72.738, 99.447],
  ["M6", 78.138, 99.447],
  ["M6", 83.538, 99.447],
  ["M6", 88.938, 99.447],
  ["M6", 94.338, 99.447],
  ["M6", 99.738, 99.447],
  ["M6", 105.138, 99.447],
  ["M6", 110.538, 99.447],
  ["M6", 115.938, 99.447],
  ["M6", 121.338, 99.447],
  ["M6", 126.738, 99.447],
  ["M6", 132.138, 99.447],
  ["M6", 137.538, 99.447],
  ["M6", 142.938, 99.447],
  ["M6", 148.338, 99.447],
  ["M6", 153.738, 99.447],
  ["M6", 159.138, 99.447],
  ["M6", 164.538, 99.447],
  ["M6", 169.938, 99.447],
  ["M6", 175.338, 99.447],
  ["M6", 180.738, 99.447],
  ["M6", 186.138, 99.447],
  ["M6", 191.538, 99.447],
  ["M6", 196.938, 99.447],
  ["M6", 202.338, 99.447],
  ["M6", 207.738, 99.447],
  ["M6", 213.138, 99.447],
  ["M6", 218.538, 99.447],
  ["M6", 2.538, 94.047],
  ["M6", 7.938, 94.047],
  ["M6", 13.338, 94.047],
  ["M6", 18.738, 94.047],
  ["M6", 24.138, 94.047],
  ["M6", 29.538, 94.047],
  ["M6", 34.938, 94.047],
  ["M6", 40.338, 94.047],
  ["M6", 45.738, 94.047],
  ["M6", 51.138, 94.047],
  ["M6", 56.538, 94.047],
  ["M6", 61.938, 94.047],
  ["M6", 67.338, 94.047],
  ["M6", 72.738, 94.047],
  ["M6", 78.138, 94.047],
  ["M6", 83.538, 94.047],
  ["M6", 88.938, 94.047],
  ["M6", 94.338, 94.047],
  ["M6", 99.738, 94.047],
  ["M6", 105.138, 94.047],
  ["M6", 110.538, 94.047],
  ["M6", 115.938, 94.047],
  ["M6", 121.338, 94.047],
  ["M6", 126.738, 94.047],
  ["M6", 132.138, 94.047],
  ["M6", 137.538, 94.047],
  ["M6", 142.938, 94.047],
  ["M6", 148.338, 94.047],
  ["M6", 153.738, 94.047],
  ["M6", 159.138, 94.047],
  ["M6", 164.538, 94.047],
  ["M6", 169.938, 94.047],
  ["M6", 175.338, 94.047],
  ["M6", 180.738, 94.047],
  ["M6", 186.138, 94.047],
  ["M6", 191.538, 94.047],
  ["M6", 196.938, 94.047],
  ["M6", 202.338, 94.047],
  ["M6", 207.738, 94.047],
  ["M6", 213.138, 94.047],
  ["M6", 218.538, 94.047],
  ["M6", 2.538, 88.647],
  ["M6", 7.938, 88.647],
  ["M6", 13.338, 88.647],
  ["M6", 18.738, 88.647],
  ["M6", 24.138, 88.647],
  ["M6", 29.538, 88.647],
  ["M6", 34.938, 88.647],
  ["M6", 40.338, 88.647],
  ["M6", 45.738, 88.647],
  ["M6", 51.138, 88.647],
  ["M6", 56.538, 88.647],
  ["M6", 61.938, 88.647],
  ["M6", 67.338, 88.647],
  ["M6", 72.738, 88.647],
  ["M6", 78.138, 88.647],
  ["M6", 83.538, 88.647],
  ["M6", 88.938, 88.647],
  ["M6", 94.338, 88.647],
  ["M6", 99.738, 88.647],
  ["M6", 105.138, 88.647],
  ["M6", 110.538, 88.647],
  ["M6", 115.938, 88.647],
  ["M6", 121.338, 88.647],
  ["M6", 126.738, 88.647],
  ["M6", 132.138, 88.647],
  ["M6", 137.538, 88.647],
  ["M6", 142.938, 88.647],
  ["M6", 148.338, 88.647],
  ["M6", 153.738, 88.647],
  ["M6", 159.138, 88.647],
  ["M6", 164.538, 88.647],
  ["M6", 169.938, 88.647],
  ["M6", 175.338, 88.647],
  ["M6", 180.738, 88.647],
  ["M6", 186.138, 88.647],
  ["M6", 191.538, 88.647],
  ["M6", 196.938, 88.647],
  ["M6", 202.338, 88.647],
  ["M6", 207.738, 88.647],
  ["M6", 213.138, 88.647],
  ["M6", 218.538, 88.647],
  ["M6", 2.538, 83.247],
  ["M6", 7.938, 83.247],
  ["M6", 13.338, 83.247],
  ["M6", 18.738, 83.247],
  ["M6", 24.138, 83.247],
  ["M6", 29.538, 83.247],
  ["M6", 34.938, 83.247],
  ["M6", 40.338, 83.247],
  ["M6", 45.738, 83.247],
  ["M6", 51.138, 83.247],
  ["M6", 56.538, 83.247],
  ["M6", 61.938, 83.247],
  ["M6", 67.338, 83.247],
  ["M6", 72.738, 83.247],
  ["M6", 78.138, 83.247],
  ["M6", 83.538, 83.247],
  ["M6", 88.938, 83.247],
  ["M6", 94.338, 83.247],
  ["M6", 99.738, 83.247],
  ["M6", 105.138, 83.247],
  ["M6", 110.538, 83.247],
  ["M6", 115.938, 83.247],
  ["M6", 121.338, 83.247],
  ["M6", 126.738, 83.247],
  ["M6", 132.138, 83.247],
  ["M6", 137.538, 83.247],
  ["M6", 142.938, 83.247],
  ["M6", 148.338, 83.247],
  ["M6", 153.738, 83.247],
  ["M6", 159.138, 83.247],
  ["M6", 164.538, 83.247],
  ["M6", 169.938, 83.247],
  ["M6", 175.338, 83.247],
  ["M6", 180.738, 83.247],
  ["M6", 186.138, 83.247],
  ["M6", 191.538, 83.247],
  ["M6", 196.938, 83.247],
  ["M6", 202.338, 83.247],
  ["M6", 207.738, 83.247],
  ["M6", 213.138, 83.247],
  ["M6", 218.538, 83.247],
  ["M6", 2.538, 77.847],
  ["M6", 7.938, 77.847],
  ["M6", 13.338, 77.847],
  ["M6", 18.738, 77.847],
  ["M6", 24.138, 77.847],
  ["M6", 29.538, 77.847],
  ["M6", 34.938, 77.847],
  ["M6", 40.338, 77.847],
  ["M6", 45.738, 77.847],
  ["M6", 51.138, 77.847],
  ["M6", 56.538, 77.847],
  ["M6", 61.938, 77.847],
  ["M6", 67.338, 77.847],
  ["M6", 72.738, 77.847],
  ["M6", 78.138, 77.847],
  ["M6", 83.538, 77.847],
  ["M6", 88.938, 77.847],
  ["M6", 94.338, 77.847],
  ["M6", 99.738, 77.847],
  ["M6", 105.138, 77.847],
  ["M6", 110.538, 77.847],
  ["M6", 115.938, 77.847],
  ["M6", 121.338, 77.847],
  ["M6", 126.738, 77.847],
  ["M6", 132.138, 77.847],
  ["M6", 137.538, 77.847],
  ["M6", 142.938, 77.847],
  ["M6", 148.338, 77.847],
  ["M6", 153.738, 77.847],
  ["M6", 159.138, 77.847],
  ["M6", 164.538, 77.847],
  ["M6", 169.938, 77.847],
  ["M6", 175.338, 77.847],
  ["M6", 180.738, 77.847],
  ["M6", 186.138, 77.847],
  ["M6", 191.538, 77.847],
  ["M6", 196.938, 77.847],
  ["M6", 202.338, 77.847],
  ["M6", 207.738, 77.847],
  ["M6", 213.138, 77.847],
  ["M6", 218.538, 77.847],
  ["M6", 2.538, 72.447],
  ["M6", 7.938, 72.447],
  ["M6", 13.338, 72.447],
  ["M6", 18.738, 72.447],
  ["M6", 24.138, 72.447],
  ["M6", 29.538, 72.447],
  ["M6", 34.938, 72.447],
  ["M6", 40.338, 72.447],
  ["M6", 45.738, 72.447],
  ["M6", 51.138, 72.447],
  ["M6", 56.538, 72.447],
  ["M6", 61.938, 72.447],
  ["M6", 67.338, 72.447],
  ["M6", 72.738, 72.447],
  ["M6", 78.138, 72.447],
  ["M6", 83.538, 72.447],
  ["M6", 88.938, 72.447],
  ["M6", 94.338, 72.447],
  ["M6", 99.738, 72.447],
  ["M6", 105.138, 72.447],
  ["M6", 110.538, 72.447],
  ["M6", 115.938, 72.447],
  ["M6", 121.338, 72.447],
  ["M6", 126.738, 72.447],
  ["M6", 132.138, 72.447],
  ["M6", 137.538, 72.447],
  ["M6", 142.938, 72.447],
  ["M6", 148.338, 72.447],
  ["M6", 153.738, 72.447],
  ["M6", 159.138, 72.447],
  ["M6", 164.538, 72.447],
  ["M6", 169.938, 72.447],
  ["M6", 175.338, 72.447],
  ["M6", 180.738, 72.447],
  ["M6", 186.138, 72.447],
  ["M6", 191.538, 72.447],
  ["M6", 196.938, 72.447],
  ["M6", 202.338, 72.447],
  ["M6", 207.738, 72.447],
  ["M6", 213.138, 72.447],
  ["M6", 218.538, 72.447],
  ["M6", 2.538, 67.047],
  ["M6", 7.938, 67.047],
  ["M6", 13.338, 67.047],
  ["M6", 18.738, 67.047],
  ["M6", 24.138, 67.047],
  ["M6", 29.538, 67.047],
  ["M6", 34.938, 67.047],
  ["M6", 40.338, 67.047],
  ["M6", 45.738, 67.047],
  ["M6", 51.138, 67.047],
  ["M6", 56.538, 67.047],
  ["M6", 61.938, 67.047],
  ["M6", 67.338, 67.047],
  ["M6", 72.738, 67.047],
  ["M6", 78.138, 67.047],
  ["M6", 83.538, 67.047],
  ["M6", 88.938, 67.047],
  ["M6", 94.338, 67.047],
  ["M6", 99.738, 67.047],
  ["M6", 105.138, 67.047],
  ["M6", 110.538, 67.047],
  ["M6", 115.938, 67.047],
  ["M6", 121.338, 67.047],
  ["M6", 126.738, 67.047],
  ["M6", 132.138, 67.047],
  ["M6", 137.538, 67.047],
  ["M6", 142.938, 67.047],
  ["M6", 148.338, 67.047],
  ["M6", 153.738, 67.047],
  ["M6", 159.138, 67.047],
  ["M6", 164.538, 67.047],
  ["M6", 169.938, 67.047],
  ["M6", 175.338, 67.047],
  ["M6", 180.738, 67.047],
  ["M6", 186.138, 67.047],
  ["M6", 191.538, 67.047],
  ["M6", 196.938, 67.047],
  ["M6", 202.338, 67.047],
  ["M6", 207.738, 67.047],
  ["M6", 213.138, 67.047],
  ["M6", 218.538, 67.047],
  ["M6", 2.538, 61.647],
  ["M6", 7.938, 61.647],
  ["M6", 13.338, 61.647],
  ["M6", 18.738, 61.647],
  ["M6", 24.138, 61.647],
  ["M6", 29.538, 61.647],
  ["M6", 34.938, 61.647],
  ["M6", 40.338, 61.647],
  ["M6", 45.738, 61.647],
  ["M6", 51.138, 61.647],
  ["M6", 56.538, 61.647],
  ["M6", 61.938, 61.647],
  ["M6", 67.338, 61.647],
  ["M6", 72.738, 61.647],
  ["M6", 78.138, 61.647],
  ["M6", 83.538, 61.647],
  ["M6", 88.938, 61.647],
  ["M6", 94.338, 61.647],
  ["M6", 99.738, 61.647],
  ["M6", 105.138, 61.647],
  ["M6", 110.538, 61.647],
  ["M6", 115.938, 61.647],
  ["M6", 121.338, 61.647],
  ["M6", 126.738, 61.647],
  ["M6", 132.138, 61.647],
  ["M6", 137.538, 61.647],
  ["M6", 142.938, 61.647],
  ["M6", 148.338, 61.647],
  ["M6", 153.738, 61.647],
  ["M6", 159.138, 61.647],
  ["M6", 164.538, 61.647],
  ["M6", 169.938, 61.647],
  ["M6", 175.338, 61.647],
  ["M6", 180.738, 61.647],
  ["M6", 186.138, 61.647],
  ["M6", 191.538, 61.647],
  ["M6", 196.938, 61.647],
  ["M6", 202.338, 61.647],
  ["M6", 207.738, 61.647],
  ["M6", 213.138, 61.647],
  ["M6", 218.538, 61.647],
  ["M6", 2.538, 56.247],
  ["M6", 7.938, 56.247],
  ["M6", 13.338, 56.247],
  ["M6", 18.738, 56.247],
  ["M6", 24.138, 56.247],
  ["M6", 29.538, 56.247],
  ["M6", 34.938, 56.247],
  ["M6", 40.338, 56.247],
  ["M6", 45.738, 56.247],
  ["M6", 51.138, 56.247],
  ["M6", 56.538, 56.247],
  ["M6", 61.938, 56.247],
  ["M6", 67.338, 56.247],
  ["M6", 72.738, 56.247],
  ["M6", 78.138, 56.247],
  ["M6", 83.538, 56.247],
  ["M6", 88.938, 56.247],
  ["M6", 94.338, 56.247],
  ["M6", 99.738, 56.247],
  ["M6", 105.138, 56.247],
  ["M6", 110.538, 56.247],
  ["M6", 115.938, 56.247],
  ["M6", 121.338, 56.247],
  ["M6", 126.738, 56.247],
  ["M6", 132.138, 56.247],
  ["M6", 137.538, 56.247],
  ["M6", 142.938, 56.247],
  ["M6", 148.338, 56.247],
  ["M6", 153.738, 56.247],
  ["M6", 159.138, 56.247],
  ["M6", 164.538, 56.247],
  ["M6", 169.938, 56.247],
  ["M6", 175.338, 56.247],
  ["M6", 180.738, 56.247],
  ["M6", 186.138, 56.247],
  ["M6", 191.538, 56.247],
  ["M6", 196.938, 56.247],
  ["M6", 202.338, 56.247],
  ["M6", 207.738, 56.247],
  ["M6", 213.138, 56.247],
  ["M6", 218.538, 56.247],
  ["M6", 2.538, 50.847],
  ["M6", 7.938, 50.847],
  ["M6", 13.338, 50.847],
  ["M6", 18.738, 50.847],
  ["M6", 24.138, 50.847],
  ["M6", 29.538, 50.847],
  ["M6", 34.938, 50.847],
  ["M6", 40.338, 50.847],
  ["M6", 45.738, 50.847],
  ["M6", 51.138, 50.847],
  ["M6", 56.538, 50.847],
  ["M6", 61.938, 50.847],
  ["M6", 67.338, 50.847],
  ["M6", 72.738, 50.847],
  ["M6", 78.138, 50.847],
  ["M6", 83.538, 50.847],
  ["M6", 88.938, 50.847],
  ["M6", 94.338, 50.847],
  ["M6", 99.738, 50.847],
  ["M6", 105.138, 50.847],
  ["M6", 110.538, 50.847],
  ["M6", 115.938, 50.847],
  ["M6", 121.338, 50.847],
  ["M6", 126.738, 50.847],
  ["M6", 132.138, 50.847],
  ["M6", 137.538, 50.847],
  ["M6", 142.938, 50.847],
  ["M6", 148.338, 50.847],
  ["M6", 153.738, 50.847],
  ["M6", 159.138, 50.847],
  ["M6", 164.538, 50.847],
  ["M6", 169.938, 50.847],
  ["M6", 175.338, 50.847],
  ["M6", 180.738, 50.847],
  ["M6", 186.138, 50.847],
  ["M6", 191.538, 50.847],
  ["M6", 196.938, 50.847],
  ["M6", 202.338, 50.847],
  ["M6", 207.738, 50.847],
  ["M6", 213.138, 50.847],
  ["M6", 218.538, 50.847],
  ["M6", 2.538, 45.447],
  ["M6", 7.938, 45.447],
  ["M6", 13.338, 45.447],
  ["M6", 18.738, 45.447],
  ["M6", 24.138, 45.447],
  ["M6", 29.538, 45.447],
  ["M6", 34.938, 45.447],
  ["M6", 40.338, 45.447],
  ["M6", 45.738, 45.447],
  ["M6", 51.138, 45.447],
  ["M6", 56.538, 45.447],
  ["M6", 61.938, 45.447],
  ["M6", 67.338, 45.447],
  ["M6", 72.738, 45.447],
  ["M6", 78.138, 45.447],
  ["M6", 83.538, 45.447],
  ["M6", 88.938, 45.447],
  ["M6", 94.338, 45.447],
  ["M6", 99.738, 45.447],
  ["M6", 105.138, 45.447],
  ["M6", 110.538, 45.447],
  ["M6", 115.938, 45.447],
  ["M6", 121.338, 45.447],
  ["M6", 126.738, 45.447],
  ["M6", 132.138, 45.447],
  ["M6", 137.538, 45.447],
  ["M6", 142.938, 45.447],
  ["M6", 148.338, 45.447],
  ["M6", 153.738, 45.447],
  ["M6", 159.138, 45.447],
  ["M6", 164.538, 45.447],
  ["M6", 169.938, 45.447],
  ["M6", 175.338, 45.447],
  ["M6", 180.738, 45.447],
  ["M6", 186.138, 45.447],
  ["M6", 191.538, 45.447],
  ["M6", 196.938, 45.447],
  ["M6", 202.338, 45.447],
  ["M6", 207.738, 45.447],
  ["M6", 213.138, 45.447],
  ["M6", 218.538, 45.447],
  ["M6", 2.538, 40.047],
  ["M6", 7.938, 40.047],
  ["M6", 13.338, 40.047],
  ["M6", 18.738, 40.047],
  ["M6", 24.138, 40.047],
  ["M6", 29.538, 40.047],
  ["M6", 34.938, 40.047],
  ["M6", 40.338, 40.047],
  ["M6", 45.738, 40.047],
  ["M6", 51.138, 40.047],
  ["M6", 56.538, 40.047],
  ["M6", 61.938, 40.047],
  ["M6", 67.338, 40.047],
  ["M6", 72.738, 40.047],
  ["M6", 78.138, 40.047],
  ["M6", 83.538, 40.047],
  ["M6", 88.938, 40.047],
  ["M6", 94.338, 40.047],
  ["M6", 99.738, 40.047],
  ["M6", 105.138, 40.047],
  ["M6", 110.538, 40.047],
  ["M6", 115.938, 40.047],
  ["M6", 121.338, 40.047],
  ["M6", 126.738, 40.047],
  ["M6", 132.138, 40.047],
  ["M6", 137.538, 40.047],
  ["M6", 142.938, 40.047],
  ["M6", 148.338, 40.047],
  ["M6", 153.738, 40.047],
  ["M6", 159.138, 40.047],
  ["M6", 164.538, 40.047],
  ["M6", 169.938, 40.047],
  ["M6", 175.338, 40.047],
  ["M6", 180.738, 40.047],
  ["M6", 186.138, 40.047],
  ["M6", 191.538, 40.047],
  ["M6", 196.938, 40.047],
  ["M6", 202.338, 40.047],
  ["M6", 207.738, 40.047],
  ["M6", 213.138, 40.047],
  ["M6", 218.538, 40.047],
  ["M6", 2.538, 34.647],
  ["M6", 7.938, 34.647],
  ["M6", 13.338, 34.647],
  ["M6", 18.738, 34.647],
  ["M6", 24.138, 34.647],
  ["M6", 29.538, 34.647],
  ["M6", 34.938, 34.647],
  ["M6", 40.338, 34.647],
  ["M6", 45.738, 34.647],
  ["M6", 51.138, 34.647],
  ["M6", 56.538, 34.647],
  ["M6", 61.938, 34.647],
  ["M6", 67.338, 34.647],
  ["M6", 72.738, 34.647],
  ["M6", 78.138, 34.647],
  ["M6", 83.538, 34.647],
  ["M6", 88.938, 34.647],
  ["M6", 94.338, 34.647],
  ["M6", 99.738, 34.647],
  ["M6", 105.138, 34.647],
  ["M6", 110.538, 34.647],
  ["M6", 115.938, 34.647],
  ["M6", 121.338, 34.647],
  ["M6", 126.738, 34.647],
  ["M6", 132.138, 34.647],
  ["M6", 137.538, 34.647],
  ["M6", 142.938, 34.647],
  ["M6", 148.338, 34.647],
  ["M6", 153.738, 34.647],
  ["M6", 159.138, 34.647],
  ["M6", 164.538, 34.647],
  ["M6", 169.938, 34.647],
  ["M6", 175.338, 34.647],
  ["M6", 180.738, 34.647],
  ["M6", 186.138, 34.647],
  ["M6", 191.538, 34.647],
  ["M6", 196.938, 34.647],
  ["M6", 202.338, 34.647],
  ["M6", 207.738, 34.647],
  ["M6", 213.138, 34.647],
  ["M6", 218.538, 34.647],
  ["M6", 2.538, 29.247],
  ["M6", 7.938, 29.247],
  ["M6", 13.338, 29.247],
  ["M6", 18.738, 29.247],
  ["M6", 24.138, 29.247],
  ["M6", 29.538, 29.247],
  ["M6", 34.938, 29.247],
  ["M6", 40.338, 29.247],
  ["M6", 45.738, 29.247],
  ["M6", 51.138, 29.247],
  ["M6", 56.538, 29.247],
  ["M6", 61.938, 29.247],
  ["M6", 67.338, 29.247],
  ["M6", 72.738, 29.247],
  ["M6", 78.138, 29.247],
  ["M6", 83.538, 29.247],
  ["M6", 88.938, 29.247],
  ["M6", 94.338, 29.247],
  ["M6", 99.738, 29.247],
  ["M6", 105.138, 29.247],
  ["M6", 110.538, 29.247],
  ["M6", 115.938, 29.247],
  ["M6", 121.338, 29.247],
  ["M6", 126.738, 29.247],
  ["M6", 132.138, 29.247],
  ["M6", 137.538, 29.247],
  ["M6", 142.938, 29.247],
  ["M6", 148.338, 29.247],
  ["M6", 153.738, 29.247],
  ["M6", 159.138, 29.247],
  ["M6", 164.538, 29.247],
  ["M6", 169.938, 29.247],
  ["M6", 175.338, 29.247],
  ["M6", 180.738, 29.247],
  ["M6", 186.138, 29.247],
  ["M6", 191.538, 29.247],
  ["M6", 196.938, 29.247],
  ["M6", 202.338, 29.247],
  ["M6", 207.738, 29.247],
  ["M6", 213.138, 29.247],
  ["M6", 218.538, 29.247],
  ["M6", 2.538, 23.847],
  ["M6", 7.938, 23.847],
  ["M6", 13.338, 23.847],
  ["M6", 18.738, 23.847],
  ["M6", 24.138, 23.847],
  ["M6", 29.538, 23.847],
  ["M6", 34.938, 23.847],
  ["M6", 40.338, 23.847],
  ["M6", 45.738, 23.847],
  ["M6", 51.138, 23.847],
  ["M6", 56.538, 23.847],
  ["M6", 61.938, 23.847],
  ["M6", 67.338, 23.847],
  ["M6", 72.738, 23.847],
  ["M6", 78.138, 23.847],
  ["M6", 83.538, 23.847],
  ["M6", 88.938, 23.847],
  ["M6", 94.338, 23.847],
  ["M6", 99.738, 23.847],
  ["M6", 105.138, 23.847],
  ["M6", 110.538, 23.847],
  ["M6", 115.938, 23.847],
  ["M6", 121.338, 23.847],
  ["M6", 126.738, 23.847],
  ["M6", 132.138, 23.847],
  ["M6", 137.538, 23.847],
  ["M6", 142.938, 23.847],
  ["M6", 148.338, 23.847],
  ["M6", 153.738, 23.847],
  ["M6", 159.138, 23.847],
  ["M6", 164.538, 23.847],
  ["M6", 169.938, 23.847],
  ["M6", 175.338, 23.847],
  ["M6", 180.738, 23.847],
  ["M6", 186.138, 23.847],
  ["M6", 191.538, 23.847],
  ["M6", 196.938, 23.847],
  ["M6", 202.338, 23.847],
  ["M6", 207.738, 23.847],
  ["M6", 213.138, 23.847],
  ["M6", 218.538, 23.847],
  ["M6", 2.538, 18.447],
  ["M6", 7.938, 18.447],
  ["M6", 13.338, 18.447],
  ["M6", 18.738, 18.447],
  ["M6", 24.138, 18.447],
  ["M6", 29.538, 18.447],
  ["M6", 34.938, 18.447],
  ["M6", 40.338, 18.447],
  ["M6", 45.738, 18.447],
  ["M6", 51.138, 18.447],
  ["M6", 56.538, 18.447],
  ["M6", 61.938, 18.447],
  ["M6", 67.338, 18.447],
  ["M6", 72.738, 18.447],
  ["M6", 78.138, 18.447],
  ["M6", 83.538, 18.447],
  ["M6", 88.938, 18.447],
  ["M6", 94.338, 18.447],
  ["M6", 99.738, 18.447],
  ["M6", 105.138, 18.447],
  ["M6", 110.538, 18.447],
  ["M6", 115.938, 18.447],
  ["M6", 121.338, 18.447],
  ["M6", 126.738, 18.447],
  ["M6", 132.138, 18.447],
  ["M6", 137.538, 18.447],
  ["M6", 142.938, 18.447],
  ["M6", 148.338, 18.447],
  ["M6", 153.738, 18.447],
  ["M6", 159.138, 18.447],
  ["M6", 164.538, 18.447],
  ["M6", 169.938, 18.447],
  ["M6", 175.338, 18.447],
  ["M6", 180.738, 18.447],
  ["M6", 186.138, 18.447],
  ["M6", 191.538, 18.447],
  ["M6", 196.938, 18.447],
  ["M6", 202.338, 18.447],
  ["M6", 207.738, 18.447],
  ["M6", 213.138, 18.447],
  ["M6", 218.538, 18.447],
  ["M6", 2.538, 13.047],
  ["M6", 7.938, 13.047],
  ["M6", 13.338, 13.047],
  ["M6", 18.738, 13.047],
  ["M6", 24.138, 13.047],
  ["M6", 29.538, 13.047],
  ["M6", 34.938, 13.047],
  ["M6", 40.338, 13.047],
  ["M6", 45.738, 13.047],
  ["M6", 51.138, 13.047],
  ["M6", 56.538, 13.047],
  ["M6", 61.938, 13.047],
  ["M6", 67.338, 13.047],
  ["M6", 72.738, 13.047],
  ["M6", 78.138, 13.047],
  ["M6", 83.538, 13.047],
  ["M6", 88.938, 13.047],
  ["M6", 94.338, 13.047],
  ["M6", 99.738, 13.047],
  ["M6", 105.138, 13.047],
  ["M6", 110.538, 13.047],
  ["M6", 115.938, 13.047],
  ["M6", 121.338, 13.047],
  ["M6", 126.738, 13.047],
  ["M6", 132.138, 13.047],
  ["M6", 137.538, 13.047],
  ["M6", 142.938, 13.047],
  ["M6", 148.338, 13.047],
  ["M6", 153.738, 13.047],
  ["M6", 159.138, 13.047],
  ["M6", 164.538, 13.047],
  ["M6", 169.938, 13.047],
  ["M6", 175.338, 13.047],
  ["M6", 180.738, 13.047],
  ["M6", 186.138, 13.047],
  ["M6", 191.538, 13.047],
  ["M6", 196.938, 13.047],
  ["M6", 202.338, 13.047],
  ["M6", 207.738, 13.047],
  ["M6", 213.138, 13.047],
  ["M6", 218.538, 13.047],
  ["M6", 2.538, 7.647],
  ["M6", 7.938, 7.647],
  ["M6", 13.338, 7.647],
  ["M6", 18.738, 7.647],
  ["M6", 24.138, 7.647],
  ["M6", 29.538, 7.647],
  ["M6", 34.938, 7.647],
  ["M6", 40.338, 7.647],
  ["M6", 45.738, 7.647],
  ["M6", 51.138, 7.647],
  ["M6", 56.538, 7.647],
  ["M6", 61.938, 7.647],
  ["M6", 67.338, 7.647],
  ["M6", 72.738, 7.647],
  ["M6", 78.138, 7.647],
  ["M6", 83.538, 7.647],
  ["M6", 88.938, 7.647],
  ["M6", 94.338, 7.647],
  ["M6", 99.738, 7.647],
  ["M6", 105.138, 7.647],
  ["M6", 110.538, 7.647],
  ["M6", 115.938, 7.647],
  ["M6", 121.338, 7.647],
  ["M6", 126.738, 7.647],
  ["M6", 132.138, 7.647],
  ["M6", 137.538, 7.647],
  ["M6", 142.938, 7.647],
  ["M6", 148.338, 7.647],
  ["M6", 153.738, 7.647],
  ["M6", 159.138, 7.647],
  ["M6", 164.538, 7.647],
  ["M6", 169.938, 7.647],
  ["M6", 175.338, 7.647],
  ["M6", 180.738, 7.647],
  ["M6", 186.138, 7.647],
  ["M6", 191.538, 7.647],
  ["M6", 196.938, 7.647],
  ["M6", 202.338, 7.647],
  ["M6", 207.738, 7.647],
  ["M6", 213.138, 7.647],
  ["M6", 218.538, 7.647],
  ["M6", 2.538, 2.247],
  ["M6", 7.938, 2.247],
  ["M6", 13.338, 2.247],
  ["M6", 18.738, 2.247],
  ["M6", 24.138, 2.247],
  ["M6", 29.538, 2.247],
  ["M6", 34.938, 2.247],
  ["M6", 40.338, 2.247],
  ["M6", 45.738, 2.247],
  ["M6", 51.138, 2.247],
  ["M6", 56.538, 2.247],
  ["M6", 61.938, 2.247],
  ["M6", 67.338, 2.247],
  ["M6", 72.738, 2.247],
  ["M6", 78.138, 2.247],
  ["M6", 83.538, 2.247],
  ["M6", 88.938, 2.247],
  ["M6", 94.338, 2.247],
  ["M6", 99.738, 2.247],
  ["M6", 105.138, 2.247],
  ["M6", 110.538, 2.247],
  ["M6", 115.938, 2.247],
  ["M6", 121.338, 2.247],
  ["M6", 126.738, 2.247],
  ["M6", 132.138, 2.247],
  ["M6", 137.538, 2.247],
  ["M6", 142.938, 2.247],
  ["M6", 148.338, 2.247],
  ["M6", 153.738, 2.247],
  ["M6", 159.138, 2.247],
  ["M6", 164.538, 2.247],
  ["M6", 169.938, 2.247],
  ["M6", 175.338, 2.247],
  ["M6", 180.738, 2.247],
  ["M6", 186.138, 2.247],
  ["M6", 191.538, 2.247],
  ["M6", 196.938, 2.247],
  ["M6", 202.338, 2.247],
  ["M6", 207.738, 2.247],
  ["M6", 213.138, 2.247],
  ["M6", 218.538, 2.247]
]
sources.VSS = [
  ["M6", 2.214, 109.863],
  ["M6", 7.614, 109.863],
  ["M6", 13.014, 109.863],
  ["M6", 18.414, 109.863],
  ["M6", 23.814, 109.863],
  ["M6", 29.214, 109.863],
  ["M6", 34.614, 109.863],
  ["M6", 40.014, 109.863],
  ["M6", 45.414, 109.863],
  ["M6", 50.814, 109.863],
  ["M6", 56.214, 109.863],
  ["M6", 61.614, 109.863],
  ["M6", 67.014, 109.863],
  ["M6", 72.414, 109.863],
  ["M6", 77.814, 109.863],
  ["M6", 83.214, 109.863],
  ["M6", 88.614, 109.863],
  ["M6", 94.014, 109.863],
  ["M6", 99.414, 109.863],
  ["M6", 104.814, 109.863],
  ["M6", 110.214, 109.863],
  ["M6", 115.614, 109.863],
  ["M6", 121.014, 109.863],
  ["M6", 126.414, 109.863],
  ["M6", 131.814, 109.863],
  ["M6", 137.214, 109.863],
  ["M6", 142.614, 109.863],
  ["M6", 148.014, 109.863],
  ["M6", 153.414, 109.863],
  ["M6", 158.814, 109.863],
  ["M6", 164.214, 109.863],
  ["M6", 169.614, 109.863],
  ["M6", 175.014, 109.863],
  ["M6", 180.414, 109.863],
  ["M6", 185.814, 109.863],
  ["M6", 191.214, 109.863],
  ["M6", 196.614, 109.863],
  ["M6", 202.014, 109.863],
  ["M6", 207.414, 109.863],
  ["M6", 212.814, 109.863],
  ["M6", 218.214, 109.863],
  ["M6", 2.214, 104.463],
  ["M6", 7.614, 104.463],
  ["M6", 13.014, 104.463],
  ["M6", 18.414, 104.463],
  ["M6", 23.814, 104.463],
  ["M6", 29.214, 104.463],
  ["M6", 34.614, 104.463],
  ["M6", 40.014, 104.463],
  ["M6", 45.414, 104.463],
  ["M6", 50.814, 104.463],
  ["M6", 56.214, 104.463],
  ["M6", 61.614, 104.463],
  ["M6", 67.014, 104.463],
  ["M6", 72.414, 104.463],
  ["M6", 77.814, 104.463],
  ["M6", 83.214, 104.463],
  ["M6", 88.614, 104.463],
  ["M6", 94.014, 104.463],
  ["M6", 99.414, 104.463],
  ["M6", 104.814, 104.463],
  ["M6", 110.214, 104.463],
  ["M6", 115.614, 104.463],
  ["M6", 121.014, 104.463],
  ["M6", 126.414, 104.463],
  ["M6", 131.814, 104.463],
  ["M6", 137.214, 104.463],
  ["M6", 142.614, 104.463],
  ["M6", 148.014, 104.463],
  ["M6", 153.414, 104.463],
  ["M6", 158.814, 104.463],
  ["M6", 164.214, 104.463],
  ["M6", 169.614, 104.463],
  ["M6", 175.014, 104.463],
  ["M6", 180.414, 104.463],
  ["M6", 185.814, 104.463],
  ["M6", 191.214, 104.463],
  ["M6", 196.614, 104.463],
  ["M6", 202.014, 104.463],
  ["M6", 207.414, 104.463],
  ["M6", 212.814, 104.463],
  ["M6", 218.214, 104.463],
  ["M6", 2.214, 99.063],
  ["M6", 7.614, 99.063],
  ["M6", 13.014, 99.063],
  ["M6", 18.414, 99.063],
  ["M6", 23.814, 99.063],
  ["M6", 29.214, 99.063],
  ["M6", 34.614, 99.063],
  ["M6", 40.014, 99.063],
  ["M6", 45.414, 99.063],
  ["M6", 50.814, 99.063],
  ["M6", 56.214, 99.063],
  ["M6", 61.614, 99.063],
  ["M6", 67.014, 99.063],
  ["M6", 72.414, 99.063],
  ["M6", 77.814, 99.063],
  ["M6", 83.214, 99.063],
  ["M6", 88.614, 99.063],
  ["M6", 94.014, 99.063],
  ["M6", 99.414, 99.063],
  ["M6", 104.814, 99.063],
  ["M6", 110.214, 99.063],
  ["M6", 115.614, 99.063],
  ["M6", 121.014, 99.063],
  ["M6", 126.414, 99.063],
  ["M6", 131.814, 99.063],
  ["M6", 137.214, 99.063],
  ["M6", 142.614, 99.063],
  ["M6", 148.014, 99.063],
  ["M6", 153.414, 99.063],
  ["M6", 158.814, 99.063],
  ["M6", 164.214, 99.063],
  ["M6", 169.614, 99.063],
  ["M6", 175.014, 99.063],
  ["M6", 180.414, 99.063],
  ["M6", 185.814, 99.063],
  ["M6", 191.214, 99.063],
  ["M6", 196.614, 99.063],
  ["M6", 202.014, 99.063],
  ["M6", 207.414, 99.063],
  ["M6", 212.814, 99.063],
  ["M6", 218.214, 99.063],
  ["M6", 2.214, 93.663],
  ["M6", 7.614, 93.663],
  ["M6", 13.014, 93.663],
  ["M6", 18.414, 93.663],
  ["M6", 23.814, 93.663],
  ["M6", 29.214, 93.663],
  ["M6", 34.614, 93.663],
  ["M6", 40.014, 93.663],
  ["M6", 45.414, 93.663],
  ["M6", 50.814, 93.663],
  ["M6", 56.214, 93.663],
  ["M6", 61.614, 93.663],
  ["M6", 67.014, 93.663],
  ["M6", 72.414, 93.663],
  ["M6", 77.814, 93.663],
  ["M6", 83.214, 93.663],
  ["M6", 88.614, 93.663],
  ["M6", 94.014, 93.663],
  ["M6", 99.414, 93.663],
  ["M6", 104.814, 93.663],
  ["M6", 110.214, 93.663],
  ["M6", 115.614, 93.663],
  ["M6", 121.014, 93.663],
  ["M6", 126.414, 93.663],
  ["M6", 131.814, 93.663],
  ["M6", 137.214, 93.663],
  ["M6", 142.614, 93.663],
  ["M6", 148.014, 93.663],
  ["M6", 153.414, 93.663],
  ["M6", 158.814, 93.663],
  ["M6", 164.214, 93.663],
  ["M6", 169.614, 93.663],
  ["M6", 175.014, 93.663],
  ["M6", 180.414, 93.663],
  ["M6", 185.814, 93.663],
  ["M6", 191.214, 93.663],
  ["M6", 196.614, 93.663],
  ["M6", 202.014, 93.663],
  ["M6", 207.414, 93.663],
  ["M6", 212.814, 93.663],
  ["M6", 218.214, 93.663],
  ["M6", 2.214, 88.263],
  ["M6", 7.614, 88.263],
  ["M6", 13.014, 88.263],
  ["M6", 18.414, 88.263],
  ["M6", 23.814, 88.263],
  ["M6", 29.214, 88.263],
  ["M6", 34.614, 88.263],
  ["M6", 40.014, 88.263],
  ["M6", 45.414, 88.263],
  ["M6", 50.814, 88.263],
  ["M6", 56.214, 88.263],
  ["M6", 61.614, 88.263],
  ["M6", 67.014, 88.263],
  ["M6", 72.414, 88.263],
  ["M6", 77.814, 88.263],
  ["M6", 83.214, 88.263],
  ["M6", 88.614, 88.263],
  ["M6", 94.014, 88.263],
  ["M6", 99.414, 88.263],
  ["M6", 104.814, 88.263],
  ["M6", 110.214, 88.263],
  ["M6", 115.614, 88.263],
  ["M6", 121.014, 88.263],
  ["M6", 126.414, 88.263],
  ["M6", 131.814, 88.263],
  ["M6", 137.214, 88.263],
  ["M6", 142.614, 88.263],
  ["M6", 148.014, 88.263],
  ["M6", 153.414, 88.263],
  ["M6", 158.814, 88.263],
  ["M6", 164.214, 88.263],
  ["M6", 169.614, 88.263],
  ["M6", 175.014, 88.263],
  ["M6", 180.414, 88.263],
  ["M6", 185.814, 88.263],
  ["M6", 191.214, 88.263],
  ["M6", 196.614, 88.263],
  ["M6", 202.014, 88.263],
  ["M6", 207.414, 88.263],
  ["M6", 212.814, 88.263],
  ["M6", 218.214, 88.263],
  ["M6", 2.214, 82.863],
  ["M6", 7.614, 82.863],
  ["M6", 13.014, 82.863],
  ["M6", 18.414, 82.863],
  ["M6", 23.814, 82.863],
  ["M6", 29.214, 82.863],
  ["M6", 34.614, 82.863],
  ["M6", 40.014, 82.863],
  ["M6", 45.414, 82.863],
  ["M6", 50.814, 82.863],
  ["M6", 56.214, 82.863],
  ["M6", 61.614, 82.863],
  ["M6", 67.014, 82.863],
  ["M6", 72.414, 82.863],
  ["M6", 77.814, 82.863],
  ["M6", 83.214, 82.863],
  ["M6", 88.614, 82.863],
  ["M6", 94.014, 82.863],
  ["M6", 99.414, 82.863],
  ["M6", 104.814, 82.863],
  ["M6", 110.214, 82.863],
  ["M6", 115.614, 82.863],
  ["M6", 121.014, 82.863],
  ["M6", 126.414, 82.863],
  ["M6", 131.814, 82.863],
  ["M6", 137.214, 82.863],
  ["M6", 142.614, 82.863],
  ["M6", 148.014, 82.863],
  ["M6", 153.414, 82.863],
  ["M6", 158.814, 82.863],
  ["M6", 164.214, 82.863],
  ["M6", 169.614, 82.863],
  ["M6", 175.014, 82.863],
  ["M6", 180.414, 82.863],
  ["M6", 185.814, 82.863],
  ["M6", 191.214, 82.863],
  ["M6", 196.614, 82.863],
  ["M6", 202.014, 82.863],
  ["M6", 207.414, 82.863],
  ["M6", 212.814, 82.863],
  ["M6", 218.214, 82.863],
  ["M6", 2.214, 77.463],
  ["M6", 7.614, 77.463],
  ["M6", 13.014, 77.463],
  ["M6", 18.414, 77.463],
  ["M6", 23.814, 77.463],
  ["M6", 29.214, 77.463],
  ["M6", 34.614, 77.463],
  ["M6", 40.014, 77.463],
  ["M6", 45.414, 77.463],
  ["M6", 50.814, 77.463],
  ["M6", 56.214, 77.463],
  ["M6", 61.614, 77.463],
  ["M6", 67.014, 77.463],
  ["M6", 72.414, 77.463],
  ["M6", 77.814, 77.463],
  ["M6", 83.214, 77.463],
  ["M6", 88.614, 77.463],
  ["M6", 94.014, 77.463],
  ["M6", 99.414, 77.463],
  ["M6", 104.814, 77.463],
  ["M6", 110.214, 77.463],
  ["M6", 115.614, 77.463],
  ["M6", 121.014, 77.463],
  ["M6", 126.414, 77.463],
  ["M6", 131.814, 77.463],
  ["M6", 137.214, 77.463],
  ["M6", 142.614, 77.463],
  ["M6", 148.014, 77.463],
  ["M6", 153.414, 77.463],
  ["M6", 158.814, 77.463],
  ["M6", 164.214, 77.463],
  ["M6", 169.614, 77.463],
  ["M6", 175.014, 77.463],
  ["M6", 180.414, 77.463],
  ["M6", 185.814, 77.463],
  ["M6", 191.214, 77.463],
  ["M6", 196.614, 77.463],
  ["M6", 202.014, 77.463],
  ["M6", 207.414, 77.463],
  ["M6", 212.814, 77.463],
  ["M6", 218.214, 77.463],
  ["M6", 2.214, 72.063],
  ["M6", 7.614, 72.063],
  ["M6", 13.014, 72.063],
  ["M6", 18.414, 72.063],
  ["M6", 23.814, 72.063],
  ["M6", 29.214, 72.063],
  ["M6", 34.614, 72.063],
  ["M6", 40.014, 72.063],
  ["M6", 45.414, 72.063],
  ["M6", 50.814, 72.063],
  ["M6", 56.214, 72.063],
  ["M6", 61.614, 72.063],
  ["M6", 67.014, 72.063],
  ["M6", 72.414, 72.063],
  ["M6", 77.814, 72.063],
  ["M6", 83.214, 72.063],
  ["M6", 88.614, 72.063],
  ["M6", 94.014, 72.063],
  ["M6", 99.414, 72.063],
  ["M6", 104.814, 72.063],
  ["M6", 110.214, 72.063],
  ["M6", 115.614, 72.063],
  ["M6", 121.014, 72.063],
  ["M6", 126.414, 72.063],
  ["M6", 131.814, 72.063],
  ["M6", 137.214, 72.063],
  ["M6", 142.614, 72.063],
  ["M6", 148.014, 72.063],
  ["M6", 153.414, 72.063],
  ["M6", 158.814, 72.063],
  ["M6", 164.214, 72.063],
  ["M6", 169.614, 72.063],
  ["M6", 175.014, 72.063],
  ["M6", 180.414, 72.063],
  ["M6", 185.814, 72.063],
  ["M6", 191.214, 72.063],
  ["M6", 196.614, 72.063],
  ["M6", 202.014, 72.063],
  ["M6", 207.414, 72.063],
  ["M6", 212.814, 72.063],
  ["M6", 218.214, 72.063],
  ["M6", 2.214, 66.663],
  ["M6", 7.614, 66.663],
  ["M6", 13.014, 66.663],
  ["M6", 18.414, 66.663],
  ["M6", 23.814, 66.663],
  ["M6", 29.214, 66.663],
  ["M6", 34.614, 66.663],
  ["M6", 40.014, 66.663],
  ["M6", 45.414, 66.663],
  ["M6", 50.814, 66.663],
  ["M6", 56.214, 66.663],
  ["M6", 61.614, 66.663],
  ["M6", 67.014, 66.663],
  ["M6", 72.414, 66.663],
  ["M6", 77.814, 66.663],
  ["M6", 83.214, 66.663],
  ["M6", 88.614, 66.663],
  ["M6", 94.014, 66.663],
  ["M6", 99.414, 66.663],
  ["M6", 104.814, 66.663],
  ["M6", 110.214, 66.663],
  ["M6", 115.614, 66.663],
  ["M6", 121.014, 66.663],
  ["M6", 126.414, 66.663],
  ["M6", 131.814, 66.663],
  ["M6", 137.214, 66.663],
  ["M6", 142.614, 66.663],
  ["M6", 148.014, 66.663],
  ["M6", 153.414, 66.663],
  ["M6", 158.814, 66.663],
  ["M6", 164.214, 66.663],
  ["M6", 169.614, 66.663],
  ["M6", 175.014, 66.663],
  ["M6", 180.414, 66.663],
  ["M6", 185.814, 66.663],
  ["M6", 191.214, 66.663],
  ["M6", 196.614, 66.663],
  ["M6", 202.014, 66.663],
  ["M6", 207.414, 66.663],
  ["M6", 212.814, 66.663],
  ["M6", 218.214, 66.663],
  ["M6", 2.214, 61.263],
  ["M6", 7.614, 61.263],
  ["M6", 13.014, 61.263],
  ["M6", 18.414, 61.263],
  ["M6", 23.814, 61.263],
  ["M6", 29.214, 61.263],
  ["M6", 34.614, 61.263],
  ["M6", 40.014, 61.263],
  ["M6", 45.414, 61.263],
  ["M6", 50.814, 61.263],
  ["M6", 56.214, 61.263],
  ["M6", 61.614, 61.263],
  ["M6", 67.014, 61.263],
  ["M6", 72.414, 61.263],
  ["M6", 77.814, 61.263],
  ["M6", 83.214, 61.263],
  ["M6", 88.614, 61.263],
  ["M6", 94.014, 61.263],
  ["M6", 99.414, 61.263],
  ["M6", 104.814, 61.263],
  ["M6", 110.214, 61.263],
  ["M6", 115.614, 61.263],
  ["M6", 121.014, 61.263],
  ["M6", 126.414, 61.263],
  ["M6", 131.814, 61.263],
  ["M6", 137.214, 61.263],
  ["M6", 142.614, 61.263],
  ["M6", 148.014, 61.263],
  ["M6", 153.414, 61.263],
  ["M6", 158.814, 61.263],
  ["M6", 164.214, 61.263],
  ["M6", 169.614, 61.263],
  ["M6", 175.014, 61.263],
  ["M6", 180.414, 61.263],
  ["M6", 185.814, 61.263],
  ["M6", 191.214, 61.263],
  ["M6", 196.614, 61.263],
  ["M6", 202.014, 61.263],
  ["M6", 207.414, 61.263],
  ["M6", 212.814, 61.263],
  ["M6", 218.214, 61.263],
  ["M6", 2.214, 55.863],
  ["M6", 7.614, 55.863],
  ["M6", 13.014, 55.863],
  ["M6", 18.414, 55.863],
  ["M6", 23.814, 55.863],
  ["M6", 29.214, 55.863],
  ["M6", 34.614, 55.863],
  ["M6", 40.014, 55.863],
  ["M6", 45.414, 55.863],
  ["M6", 50.814, 55.863],
  ["M6", 56.214, 55.863],
  ["M6", 61.614, 55.863],
  ["M6", 67.014, 55.863],
  ["M6", 72.414, 55.863],
  ["M6", 77.814, 55.863],
  ["M6", 83.214, 55.863],
  ["M6", 88.614, 55.863],
  ["M6", 94.014, 55.863],
  ["M6", 99.414, 55.863],
  ["M6", 104.814, 55.863],
  ["M6", 110.214, 55.863],
  ["M6", 115.614, 55.863],
  ["M6", 121.014, 55.863],
  ["M6", 126.414, 55.863],
  ["M6", 131.814, 55.863],
  ["M6", 137.214, 55.863],
  ["M6", 142.614, 55.863],
  ["M6", 148.014, 55.863],
  ["M6", 153.414, 55.863],
  ["M6", 158.814, 55.863],
  ["M6", 164.214, 55.863],
  ["M6", 169.614, 55.863],
  ["M6", 175.014, 55.863],
  ["M6", 180.414, 55.863],
  ["M6", 185.814, 55.863],
  ["M6", 191.214, 55.863],
  ["M6", 196.614, 55.863],
  ["M6", 202.014, 55.863],
  ["M6", 207.414, 55.863],
  ["M6", 212.814, 55.863],
  ["M6", 218.214, 55.863],
  ["M6", 2.214, 50.463],
  ["M6", 7.614, 50.463],
  ["M6", 13.014, 50.463],
  ["M6", 18.414, 50.463],
  ["M6", 23.814, 50.463],
  ["M6", 29.214, 50.463],
  ["M6", 34.614, 50.463],
  ["M6", 40.014, 50.463],
  ["M6", 45.414, 50.463],
  ["M6", 50.814, 50.463],
  ["M6", 56.214, 50.463],
  ["M6", 61.614, 50.463],
  ["M6", 67.014, 50.463],
  ["M6", 72.414, 50.463],
  ["M6", 77.814, 50.463],
  ["M6", 83.214, 50.463],
  ["M6", 88.614, 50.463],
  ["M6", 94.014, 50.463],
  ["M6", 99.414, 50.463],
  ["M6", 104.814, 50.463],
  ["M6", 110.214, 50.463],
  ["M6", 115.614, 50.463],
  ["M6", 121.014, 50.463],
  ["M6", 126.414, 50.463],
  ["M6", 131.814, 50.463],
  ["M6", 137.214, 50.463],
  ["M6", 142.614, 50.463],
  ["M6", 148.014, 50.463],
  ["M6", 153.414, 50.463],
  ["M6", 158.814, 50.463],
  ["M6", 164.214, 50.463],
  ["M6", 169.614, 50.463],
  ["M6", 175.014, 50.463],
  ["M6", 180.414, 50.463],
  ["M6", 185.814, 50.463],
  ["M6", 191.214, 50.463],
  ["M6", 196.614, 50.463],
  ["M6", 202.014, 50.463],
  ["M6", 207.414, 50.463],
  ["M6", 212.814, 50.463],
  ["M6", 218.214, 50.463],
  ["M6", 2.214, 45.063],
  ["M6", 7.614, 45.063],
  ["M6", 13.014, 45.063],
  ["M6", 18.414, 45.063],
  ["M6", 23.814, 45.063],
  ["M6", 29.214, 45.063],
  ["M6", 34.614, 45.063],
  ["M6", 40.014, 45.063],
  ["M6", 45.414, 45.063],
  ["M6", 50.814, 45.063],
  ["M6", 56.214, 45.063],
  ["M6", 61.614, 45.063],
  ["M6", 67.014, 45.063],
  ["M6", 72.414, 45.063],
  ["M6", 77.814, 45.063],
  ["M6", 83.214, 45.063],
  ["M6", 88.614, 45.063],
  ["M6", 94.014, 45.063],
  ["M6", 99.414, 45.063],
  ["M6", 104.814, 45.063],
  ["M6", 110.214, 45.063],
  ["M6", 115.614, 45.063],
  ["M6", 121.014, 45.063],
  ["M6", 126.414, 45.063],
  ["M6", 131.814, 45.063],
  ["M6", 137.214, 45.063],
  ["M6", 142.614, 45.063],
  ["M6", 148.014, 45.063],
  ["M6", 153.414, 45.063],
  ["M6", 158.814, 45.063],
  ["M6", 164.214, 45.063],
  ["M6", 169.614, 45.063],
  ["M6", 175.014, 45.063],
  ["M6", 180.414, 45.063],
  ["M6", 185.814, 45.063],
  ["M6", 191.214, 45.063],
  ["M6", 196.614, 45.063],
  ["M6", 202.014, 45.063],
  ["M6", 207.414, 45.063],
  ["M6", 212.814, 45.063],
  ["M6", 218.214, 45.063],
  ["M6", 2.214, 39.663],
  ["M6", 7.614, 39.663],
  ["M6", 13.014, 39.663],
  ["M6", 18.414, 39.663],
  ["M6", 23.814, 39.663],
  ["M6", 29.214, 39.663],
  ["M6", 34.614, 39.663],
  ["M6", 40.014, 39.663],
  ["M6", 45.414, 39.663],
  ["M6", 50.814, 39.663],
  ["M6", 56.214, 39.663],
  ["M6", 61.614, 39.663],
  ["M6", 67.014, 39.663],
  ["M6", 72.414, 39.663],
  ["M6", 77.814, 39.663],
  ["M6", 83.214, 39.663],
  ["M6", 88.614, 39.663],
  ["M6", 94.014, 39.663],
  ["M6", 99.414, 39.663],
  ["M6", 104.814, 39.663],
  ["M6", 110.214, 39.663],
  ["M6", 115.614, 39.663],
  ["M6", 121.014, 39.663],
  ["M6", 126.414, 39.663],
  ["M6", 131.814, 39.663],
  ["M6", 137.214, 39.663],
  ["M6", 142.614, 39.663],
  ["M6", 148.014, 39.663],
  ["M6", 153.414, 39.663],
  ["M6", 158.814, 39.663],
  ["M6", 164.214, 39.663],
  ["M6", 169.614, 39.663],
  ["M6", 175.014, 39.663],
  ["M6", 180.414, 39.663],
  ["M6", 185.814, 39.663],
  ["M6", 191.214, 39.663],
  ["M6", 196.614, 39.663],
  ["M6", 202.014, 39.663],
  ["M6", 207.414, 39.663],
  ["M6", 212.814, 39.663],
  ["M6", 218.214, 39.663],
  ["M6", 2.214, 34.263],
  ["M6", 7.614, 34.263],
  ["M6", 13.014, 34.263],
  ["M6", 18.414, 34.263],
  ["M6", 23.814, 34.263],
  ["M6", 29.214, 34.263],
  ["M6", 34.614, 34.263],
  ["M6", 40.014, 34.263],
  ["M6", 45.414, 34.263],
  ["M6", 50.814, 34.263],
  ["M6", 56.214, 34.263],
  ["M6", 61.614, 34.263],
  ["M6", 67.014, 34.263],
  ["M6", 72.414, 34.263],
  ["M6", 77.814, 34.263],
  ["M6", 83.214, 34.263],
  ["M6", 88.614, 34.263],
  ["M6", 94.014, 34.263],
  ["M6", 99.414, 34.263],
  ["M6", 104.814, 34.263],
  ["M6", 110.214, 34.263],
  ["M6", 115.614, 34.263],
  ["M6", 121.014, 34.263],
  ["M6", 126.414, 34.263],
  ["M6", 131.814, 34.263],
  ["M6", 137.214, 34.263],
  ["M6", 142.614, 34.263],
  ["M6", 148.014, 34.263],
  ["M6", 153.414, 34.263],
  ["M6", 158.814, 34.263],
  ["M6", 164.214, 34.263],
  ["M6", 169.614, 34.263],
  ["M6", 175.014, 34.263],
  ["M6", 180.414, 34.263],
  ["M6", 185.814, 34.263],
  ["M6", 191.214, 34.263],
  ["M6", 196.614, 34.263],
  ["M6", 202.014, 34.263],
  ["M6", 207.414, 34.263],
  ["M6", 212.814, 34.263],
  ["M6", 218.214, 34.263],
  ["M6", 2.214, 28.863],
  ["M6", 7.614, 28.863],
  ["M6", 13.014, 28.863],
  ["M6", 18.414, 28.863],
  ["M6", 23.814, 28.863],
  ["M6", 29.214, 28.863],
  ["M6", 34.614, 28.863],
  ["M6", 40.014, 28.863],
  ["M6", 45.414, 28.863],
  ["M6", 50.814, 28.863],
  ["M6", 56.214, 28.863],
  ["M6", 61.614, 28.863],
  ["M6", 67.014, 28.863],
  ["M6", 72.414, 28.863],
  ["M6", 77.814, 28.863],
  ["M6", 83.214, 28.863],
  ["M6", 88.614, 28.863],
  ["M6", 94.014, 28.863],
  ["M6", 99.414, 28.863],
  ["M6", 104.814, 28.863],
  ["M6", 110.214, 28.863],
  ["M6", 115.614, 28.863],
  ["M6", 121.014, 28.863],
  ["M6", 126.414, 28.863],
  ["M6", 131.814, 28.863],
  ["M6", 137.214, 28.863],
  ["M6", 142.614, 28.863],
  ["M6", 148.014, 28.863],
  ["M6", 153.414, 28.863],
  ["M6", 158.814, 28.863],
  ["M6", 164.214, 28.863],
  ["M6", 169.614, 28.863],
  ["M6", 175.014, 28.863],
  ["M6", 180.414, 28.863],
  ["M6", 185.814, 28.863],
  ["M6", 191.214, 28.863],
  ["M6", 196.614, 28.863],
  ["M6", 202.014, 28.863],
  ["M6", 207.414, 28.863],
  ["M6", 212.814, 28.863],
  ["M6", 218.214, 28.863],
  ["M6", 2.214, 23.463],
  ["M6", 7.614, 23.463],
  ["M6", 13.014, 23.463],
  ["M6", 18.414, 23.463],
  ["M6", 23.814, 23.463],
  ["M6", 29.214, 23.463],
  ["M6", 34.614, 23.463],
  ["M6", 40.014, 23.463],
  ["M6", 45.414, 23.463],
  ["M6", 50.814, 23.463],
  ["M6", 56.214, 23.463],
  ["M6", 61.614, 23.463],
  ["M6", 67.014, 23.463],
  ["M6", 72.414, 23.463],
  ["M6", 77.814, 23.463],
  ["M6", 83.214, 23.463],
  ["M6", 88.614, 23.463],
  ["M6", 94.014, 23.463],
  ["M6", 99.414, 23.463],
  ["M6", 104.814, 23.463],
  ["M6", 110.214, 23.463],
  ["M6", 115.614, 23.463],
  ["M6", 121.014, 23.463],
  ["M6", 126.414, 23.463],
  ["M6", 131.814, 23.463],
  ["M6", 137.214, 23.463],
  ["M6", 142.614, 23.463],
  ["M6", 148.014, 23.463],
  ["M6", 153.414, 23.463],
  ["M6", 158.814, 23.463],
  ["M6", 164.214, 23.463],
  ["M6", 169.614, 23.463],
  ["M6", 175.014, 23.463],
  ["M6", 180.414, 23.463],
  ["M6", 185.814, 23.463],
  ["M6", 191.214, 23.463],
  ["M6", 196.614, 23.463],
  ["M6", 202.014, 23.463],
  ["M6", 207.414, 23.463],
  ["M6", 212.814, 23.463],
  ["M6", 218.214, 23.463],
  ["M6", 2.214, 18.063],
  ["M6", 7.614, 18.063],
  ["M6", 13.014, 18.063],
  ["M6", 18.414, 18.063],
  ["M6", 23.814, 18.063],
  ["M6", 29.214, 18.063],
  ["M6", 34.614, 18.063],
  ["M6", 40.014, 18.063],
  ["M6", 45.414, 18.063],
  ["M6", 50.814, 18.063],
  ["M6", 56.214, 18.063],
  ["M6", 61.614, 18.063],
  ["M6", 67.014, 18.063],
  ["M6", 72.414, 18.063],
  ["M6", 77.814, 18.063],
  ["M6", 83.214, 18.063],
  ["M6", 88.614, 18.063],
  ["M6", 94.014, 18.063],
  ["M6", 99.414, 18.063],
  ["M6", 104.814, 18.063],
  ["M6", 110.214, 18.063],
  ["M6", 115.614, 18.063],
  ["M6", 121.014, 18.063],
  ["M6", 126.414, 18.063],
  ["M6", 131.814, 18.063],
  ["M6", 137.214, 18.063],
  ["M6", 142.614, 18.063],
  ["M6", 148.014, 18.063],
  ["M6", 153.414, 18.063],
  ["M6", 158.814, 18.063],
  ["M6", 164.214, 18.063],
  ["M6", 169.614, 18.063],
  ["M6", 175.014, 18.063],
  ["M6", 180.414, 18.063],
  ["M6", 185.814, 18.063],
  ["M6", 191.214, 18.063],
  ["M6", 196.614, 18.063],
  ["M6", 202.014, 18.063],
  ["M6", 207.414, 18.063],
  ["M6", 212.814, 18.063],
  ["M6", 218.214, 18.063],
  ["M6", 2.214, 12.663],
  ["M6", 7.614, 12.663],
  ["M6", 13.014, 12.663],
  ["M6", 18.414, 12.663],
  ["M6", 23.814, 12.663],
  ["M6", 29.214, 12.663],
  ["M6", 34.614, 12.663],
  ["M6", 40.014, 12.663],
  ["M6", 45.414, 12.663],
  ["M6", 50.814, 12.663],
  ["M6", 56.214, 12.663],
  ["M6", 61.614, 12.663],
  ["M6", 67.014, 12.663],
  ["M6", 72.414, 12.663],
  ["M6", 77.814, 12.663],
  ["M6", 83.214, 12.663],
  ["M6", 88.614, 12.663],
  ["M6", 94.014, 12.663],
  ["M6", 99.414, 12.663],
  ["M6", 104.814, 12.663],
  ["M6", 110.214, 12.663],
  ["M6", 115.614, 12.663],
  ["M6", 121.014, 12.663],
  ["M6", 126.414, 12.663],
  ["M6", 131.814, 12.663],
  ["M6", 137.214, 12.663],
  ["M6", 142.614, 12.663],
  ["M6", 148.014, 12.663],
  ["M6", 153.414, 12.663],
  ["M6", 158.814, 12.663],
  ["M6", 164.214, 12.663],
  ["M6", 169.614, 12.663],
  ["M6", 175.014, 12.663],
  ["M6", 180.414, 12.663],
  ["M6", 185.814, 12.663],
  ["M6", 191.214, 12.663],
  ["M6", 196.614, 12.663],
  ["M6", 202.014, 12.663],
  ["M6", 207.414, 12.663],
  ["M6", 212.814, 12.663],
  ["M6", 218.214, 12.663],
  ["M6", 2.214, 7.263],
  ["M6", 7.614, 7.263],
  ["M6", 13.014, 7.263],
  ["M6", 18.414, 7.263],
  ["M6", 23.814, 7.263],
  ["M6", 29.214, 7.263],
  ["M6", 34.614, 7.263],
  ["M6", 40.014, 7.263],
  ["M6", 45.414, 7.263],
  ["M6", 50.814, 7.263],
  ["M6", 56.214, 7.263],
  ["M6", 61.614, 7.263],
  ["M6", 67.014, 7.263],
  ["M6", 72.414, 7.263],
  ["M6", 77.814, 7.263],
  ["M6", 83.214, 7.263],
  ["M6", 88.614, 7.263],
  ["M6", 94.014, 7.263],
  ["M6", 99.414, 7.263],
  ["M6", 104.814, 7.263],
  ["M6", 110.214, 7.263],
  ["M6", 115.614, 7.263],
  ["M6", 121.014, 7.263],
  ["M6", 126.414, 7.263],
  ["M6", 131.814, 7.263],
  ["M6", 137.214, 7.263],
  ["M6", 142.614, 7.263],
  ["M6", 148.014, 7.263],
  ["M6", 153.414, 7.263],
  ["M6", 158.814, 7.263],
  ["M6", 164.214, 7.263],
  ["M6", 169.614, 7.263],
  ["M6", 175.014, 7.263],
  ["M6", 180.414, 7.263],
  ["M6", 185.814, 7.263],
  ["M6", 191.214, 7.263],
  ["M6", 196.614, 7.263],
  ["M6", 202.014, 7.263],
  ["M6", 207.414, 7.263],
  ["M6", 212.814, 7.263],
  ["M6", 218.214, 7.263],
  ["M6", 2.214, 1.863],
  ["M6", 7.614, 1.863],
  ["M6", 13.014, 1.863],
  ["M6", 18.414, 1.863],
  ["M6", 23.814, 1.863],
  ["M6", 29.214, 1.863],
  ["M6", 34.614, 1.863],
  ["M6", 40.014, 1.863],
  ["M6", 45.414, 1.863],
  ["M6", 50.814, 1.863],
  ["M6", 56.214, 1.863],
  ["M6", 61.614, 1.863],
  ["M6", 67.014, 1.863],
  ["M6", 72.414, 1.863],
  ["M6", 77.814, 1.863],
  ["M6", 83.214, 1.863],
  ["M6", 88.614, 1.863],
  ["M6", 94.014, 1.863],
  ["M6", 99.414, 1.863],
  ["M6", 104.814, 1.863],
  ["M6", 110.214, 1.863],
  ["M6", 115.614, 1.863],
  ["M6", 121.014, 1.863],
  ["M6", 126.414, 1.863],
  ["M6", 131.814, 1.863],
  ["M6", 137.214, 1.863],
  ["M6", 142.614, 1.863],
  ["M6", 148.014, 1.863],
  ["M6", 153.414, 1.863],
  ["M6", 158.814, 1.863],
  ["M6", 164.214, 1.863],
  ["M6", 169.614, 1.863],
  ["M6", 175.014, 1.863],
  ["M6", 180.414, 1.863],
  ["M6", 185.814, 1.863],
  ["M6", 191.214, 1.863],
  ["M6", 196.614, 1.863],
  ["M6", 202.014, 1.863],
  ["M6", 207.414, 1.863],
  ["M6", 212.814, 1.863],
  ["M6", 218.214, 1.863]
]
