# Feed points of enc_part where the top's M7 straps cross its M6 pins
[power]
sources.VDD = [
  ["M6", 6.750, 110.247],
  ["M6", 17.550, 110.247],
  ["M6", 28.350, 110.247],
  ["M6", 39.150, 110.247],
  ["M6", 49.950, 110.247],
  ["M6", 60.750, 110.247],
  ["M6", 71.550, 110.247],
  ["M6", 82.350, 110.247],
  ["M6", 93.150, 110.247],
  ["M6", 103.950, 110.247],
  ["M6", 114.750, 110.247],
  ["M6", 125.550, 110.247],
  ["M6", 136.350, 110.247],
  ["M6", 147.150, 110.247],
  ["M6", 157.950, 110.247],
  ["M6", 168.750, 110.247],
  ["M6", 179.550, 110.247],
  ["M6", 190.350, 110.247],
  ["M6", 201.150, 110.247],
  ["M6", 211.950, 110.247],
  ["M6", 6.750, 104.847],
  ["M6", 17.550, 104.847],
  ["M6", 28.350, 104.847],
  ["M6", 39.150, 104.847],
  ["M6", 49.950, 104.847],
  ["M6", 60.750, 104.847],
  ["M6", 71.550, 104.847],
  ["M6", 82.350, 104.847],
  ["M6", 93.150, 104.847],
  ["M6", 103.950, 104.847],
  ["M6", 114.750, 104.847],
  ["M6", 125.550, 104.847],
  ["M6", 136.350, 104.847],
  ["M6", 147.150, 104.847],
  ["M6", 157.950, 104.847],
  ["M6", 168.750, 104.847],
  ["M6", 179.550, 104.847],
  ["M6", 190.350, 104.847],
  ["M6", 201.150, 104.847],
  ["M6", 211.950, 104.847],
  ["M6", 6.750, 99.447],
  ["M6", 17.550, 99.447],
  ["M6", 28.350, 99.447],
  ["M6", 39.150, 99.447],
  ["M6", 49.950, 99.447],
  ["M6", 60.750, 99.447],
  ["M6", 71.550, 99.447],
  ["M6", 82.350, 99.447],
  ["M6", 93.150, 99.447],
  ["M6", 103.950, 99.447],
  ["M6", 114.750, 99.447],
  ["M6", 125.550, 99.447],
  ["M6", 136.350, 99.447],
  ["M6", 147.150, 99.447],
  ["M6", 157.950, 99.447],
  ["M6", 168.750, 99.447],
  ["M6", 179.550, 99.447],
  ["M6", 190.350, 99.447],
  ["M6", 201.150, 99.447],
  ["M6", 211.950, 99.447],
  ["M6", 6.750, 94.047],
  ["M6", 17.550, 94.047],
  ["M6", 28.350, 94.047],
  ["M6", 39.150, 94.047],
  ["M6", 49.950, 94.047],
  ["M6", 60.750, 94.047],
  ["M6", 71.550, 94.047],
  ["M6", 82.350, 94.047],
  ["M6", 93.150, 94.047],
  ["M6", 103.950, 94.047],
  ["M6", 114.750, 94.047],
  ["M6", 125.550, 94.047],
  ["M6", 136.350, 94.047],
  ["M6", 147.150, 94.047],
  ["M6", 157.950, 94.047],
  ["M6", 168.750, 94.047],
  ["M6", 179.550, 94.047],
  ["M6", 190.350, 94.047],
  ["M6", 201.150, 94.047],
  ["M6", 211.950, 94.047],
  ["M6", 6.750, 88.647],
  ["M6", 17.550, 88.647],
  ["M6", 28.350, 88.647],
  ["M6", 39.150, 88.647],
  ["M6", 49.950, 88.647],
  ["M6", 60.750, 88.647],
  ["M6", 71.550, 88.647],
  ["M6", 82.350, 88.647],
  ["M6", 93.150, 88.647],
  ["M6", 103.950, 88.647],
  ["M6", 114.750, 88.647],
  ["M6", 125.550, 88.647],
  ["M6", 136.350, 88.647],
  ["M6", 147.150, 88.647],
  ["M6", 157.950, 88.647],
  ["M6", 168.750, 88.647],
  ["M6", 179.550, 88.647],
  ["M6", 190.350, 88.647],
  ["M6", 201.150, 88.647],
  ["M6", 211.950, 88.647],
  ["M6", 6.750, 83.247],
  ["M6", 17.550, 83.247],
  ["M6", 28.350, 83.247],
  ["M6", 39.150, 83.247],
  ["M6", 49.950, 83.247],
  ["M6", 60.750, 83.247],
  ["M6", 71.550, 83.247],
  ["M6", 82.350, 83.247],
  ["M6", 93.150, 83.247],
  ["M6", 103.950, 83.247],
  ["M6", 114.750, 83.247],
  ["M6", 125.550, 83.247],
  ["M6", 136.350, 83.247],
  ["M6", 147.150, 83.247],
  ["M6", 157.950, 83.247],
  ["M6", 168.750, 83.247],
  ["M6", 179.550, 83.247],
  ["M6", 190.350, 83.247],
  ["M6", 201.150, 83.247],
  ["M6", 211.950, 83.247],
  ["M6", 6.750, 77.847],
  ["M6", 17.550, 77.847],
  ["M6", 28.350, 77.847],
  ["M6", 39.150, 77.847],
  ["M6", 49.950, 77.847],
  ["M6", 60.750, 77.847],
  ["M6", 71.550, 77.847],
  ["M6", 82.350, 77.847],
  ["M6", 93.150, 77.847],
  ["M6", 103.950, 77.847],
  ["M6", 114.750, 77.847],
  ["M6", 125.550, 77.847],
  ["M6", 136.350, 77.847],
  ["M6", 147.150, 77.847],
  ["M6", 157.950, 77.847],
  ["M6", 168.750, 77.847],
  ["M6", 179.550, 77.847],
  ["M6", 190.350, 77.847],
  ["M6", 201.150, 77.847],
  ["M6", 211.950, 77.847],
  ["M6", 6.750, 72.447],
  ["M6", 17.550, 72.447],
  ["M6", 28.350, 72.447],
  ["M6", 39.150, 72.447],
  ["M6", 49.950, 72.447],
  ["M6", 60.750, 72.447],
  ["M6", 71.550, 72.447],
  ["M6", 82.350, 72.447],
  ["M6", 93.150, 72.447],
  ["M6", 103.950, 72.447],
  ["M6", 114.750, 72.447],
  ["M6", 125.550, 72.447],
  ["M6", 136.350, 72.447],
  ["M6", 147.150, 72.447],
  ["M6", 157.950, 72.447],
  ["M6", 168.750, 72.447],
  ["M6", 179.550, 72.447],
  ["M6", 190.350, 72.447],
  ["M6", 201.150, 72.447],
  ["M6", 211.950, 72.447],
  ["M6", 6.750, 67.047],
  ["M6", 17.550, 67.047],
  ["M6", 28.350, 67.047],
  ["M6", 39.150, 67.047],
  ["M6", 49.950, 67.047],
  ["M6", 60.750, 67.047],
  ["M6", 71.550, 67.047],
  ["M6", 82.350, 67.047],
  ["M6", 93.150, 67.047],
  ["M6", 103.950, 67.047],
  ["M6", 114.750, 67.047],
  ["M6", 125.550, 67.047],
  ["M6", 136.350, 67.047],
  ["M6", 147.150, 67.047],
  ["M6", 157.950, 67.047],
  ["M6", 168.750, 67.047],
  ["M6", 179.550, 67.047],
  ["M6", 190.350, 67.047],
  ["M6", 201.150, 67.047],
  ["M6", 211.950, 67.047],
  ["M6", 6.750, 61.647],
  ["M6", 17.550, 61.647],
  ["M6", 28.350, 61.647],
  ["M6", 39.150, 61.647],
  ["M6", 49.950, 61.647],
  ["M6", 60.750, 61.647],
  ["M6", 71.550, 61.647],
  ["M6", 82.350, 61.647],
  ["M6", 93.150, 61.647],
  ["M6", 103.950, 61.647],
  ["M6", 114.750, 61.647],
  ["M6", 125.550, 61.647],
  ["M6", 136.350, 61.647],
  ["M6", 147.150, 61.647],
  ["M6", 157.950, 61.647],
  ["M6", 168.750, 61.647],
  ["M6", 179.550, 61.647],
  ["M6", 190.350, 61.647],
  ["M6", 201.150, 61.647],
  ["M6", 211.950, 61.647],
  ["M6", 6.750, 56.247],
  ["M6", 17.550, 56.247],
  ["M6", 28.350, 56.247],
  ["M6", 39.150, 56.247],
  ["M6", 49.950, 56.247],
  ["M6", 60.750, 56.247],
  ["M6", 71.550, 56.247],
  ["M6", 82.350, 56.247],
  ["M6", 93.150, 56.247],
  ["M6", 103.950, 56.247],
  ["M6", 114.750, 56.247],
  ["M6", 125.550, 56.247],
  ["M6", 136.350, 56.247],
  ["M6", 147.150, 56.247],
  ["M6", 157.950, 56.247],
  ["M6", 168.750, 56.247],
  ["M6", 179.550, 56.247],
  ["M6", 190.350, 56.247],
  ["M6", 201.150, 56.247],
  ["M6", 211.950, 56.247],
  ["M6", 6.750, 50.847],
  ["M6", 17.550, 50.847],
  ["M6", 28.350, 50.847],
  ["M6", 39.150, 50.847],
  ["M6", 49.950, 50.847],
  ["M6", 60.750, 50.847],
  ["M6", 71.550, 50.847],
  ["M6", 82.350, 50.847],
  ["M6", 93.150, 50.847],
  ["M6", 103.950, 50.847],
  ["M6", 114.750, 50.847],
  ["M6", 125.550, 50.847],
  ["M6", 136.350, 50.847],
  ["M6", 147.150, 50.847],
  ["M6", 157.950, 50.847],
  ["M6", 168.750, 50.847],
  ["M6", 179.550, 50.847],
  ["M6", 190.350, 50.847],
  ["M6", 201.150, 50.847],
  ["M6", 211.950, 50.847],
  ["M6", 6.750, 45.447],
  ["M6", 17.550, 45.447],
  ["M6", 28.350, 45.447],
  ["M6", 39.150, 45.447],
  ["M6", 49.950, 45.447],
  ["M6", 60.750, 45.447],
  ["M6", 71.550, 45.447],
  ["M6", 82.350, 45.447],
  ["M6", 93.150, 45.447],
  ["M6", 103.950, 45.447],
  ["M6", 114.750, 45.447],
  ["M6", 125.550, 45.447],
  ["M6", 136.350, 45.447],
  ["M6", 147.150, 45.447],
  ["M6", 157.950, 45.447],
  ["M6", 168.750, 45.447],
  ["M6", 179.550, 45.447],
  ["M6", 190.350, 45.447],
  ["M6", 201.150, 45.447],
  ["M6", 211.950, 45.447],
  ["M6", 6.750, 40.047],
  ["M6", 17.550, 40.047],
  ["M6", 28.350, 40.047],
  ["M6", 39.150, 40.047],
  ["M6", 49.950, 40.047],
  ["M6", 60.750, 40.047],
  ["M6", 71.550, 40.047],
  ["M6", 82.350, 40.047],
  ["M6", 93.150, 40.047],
  ["M6", 103.950, 40.047],
  ["M6", 114.750, 40.047],
  ["M6", 125.550, 40.047],
  ["M6", 136.350, 40.047],
  ["M6", 147.150, 40.047],
  ["M6", 157.950, 40.047],
  ["M6", 168.750, 40.047],
  ["M6", 179.550, 40.047],
  ["M6", 190.350, 40.047],
  ["M6", 201.150, 40.047],
  ["M6", 211.950, 40.047],
  ["M6", 6.750, 34.647],
  ["M6", 17.550, 34.647],
  ["M6", 28.350, 34.647],
  ["M6", 39.150, 34.647],
  ["M6", 49.950, 34.647],
  ["M6", 60.750, 34.647],
  ["M6", 71.550, 34.647],
  ["M6", 82.350, 34.647],
  ["M6", 93.150, 34.647],
  ["M6", 103.950, 34.647],
  ["M6", 114.750, 34.647],
  ["M6", 125.550, 34.647],
  ["M6", 136.350, 34.647],
  ["M6", 147.150, 34.647],
  ["M6", 157.950, 34.647],
  ["M6", 168.750, 34.647],
  ["M6", 179.550, 34.647],
  ["M6", 190.350, 34.647],
  ["M6", 201.150, 34.647],
  ["M6", 211.950, 34.647],
  ["M6", 6.750, 29.247],
  ["M6", 17.550, 29.247],
  ["M6", 28.350, 29.247],
  ["M6", 39.150, 29.247],
  ["M6", 49.950, 29.247],
  ["M6", 60.750, 29.247],
  ["M6", 71.550, 29.247],
  ["M6", 82.350, 29.247],
  ["M6", 93.150, 29.247],
  ["M6", 103.950, 29.247],
  ["M6", 114.750, 29.247],
  ["M6", 125.550, 29.247],
  ["M6", 136.350, 29.247],
  ["M6", 147.150, 29.247],
  ["M6", 157.950, 29.247],
  ["M6", 168.750, 29.247],
  ["M6", 179.550, 29.247],
  ["M6", 190.350, 29.247],
  ["M6", 201.150, 29.247],
  ["M6", 211.950, 29.247],
  ["M6", 6.750, 23.847],
  ["M6", 17.550, 23.847],
  ["M6", 28.350, 23.847],
  ["M6", 39.150, 23.847],
  ["M6", 49.950, 23.847],
  ["M6", 60.750, 23.847],
  ["M6", 71.550, 23.847],
  ["M6", 82.350, 23.847],
  ["M6", 93.150, 23.847],
  ["M6", 103.950, 23.847],
  ["M6", 114.750, 23.847],
  ["M6", 125.550, 23.847],
  ["M6", 136.350, 23.847],
  ["M6", 147.150, 23.847],
  ["M6", 157.950, 23.847],
  ["M6", 168.750, 23.847],
  ["M6", 179.550, 23.847],
  ["M6", 190.350, 23.847],
  ["M6", 201.150, 23.847],
  ["M6", 211.950, 23.847],
  ["M6", 6.750, 18.447],
  ["M6", 17.550, 18.447],
  ["M6", 28.350, 18.447],
  ["M6", 39.150, 18.447],
  ["M6", 49.950, 18.447],
  ["M6", 60.750, 18.447],
  ["M6", 71.550, 18.447],
  ["M6", 82.350, 18.447],
  ["M6", 93.150, 18.447],
  ["M6", 103.950, 18.447],
  ["M6", 114.750, 18.447],
  ["M6", 125.550, 18.447],
  ["M6", 136.350, 18.447],
  ["M6", 147.150, 18.447],
  ["M6", 157.950, 18.447],
  ["M6", 168.750, 18.447],
  ["M6", 179.550, 18.447],
  ["M6", 190.350, 18.447],
  ["M6", 201.150, 18.447],
  ["M6", 211.950, 18.447],
  ["M6", 6.750, 13.047],
  ["M6", 17.550, 13.047],
  ["M6", 28.350, 13.047],
  ["M6", 39.150, 13.047],
  ["M6", 49.950, 13.047],
  ["M6", 60.750, 13.047],
  ["M6", 71.550, 13.047],
  ["M6", 82.350, 13.047],
  ["M6", 93.150, 13.047],
  ["M6", 103.950, 13.047],
  ["M6", 114.750, 13.047],
  ["M6", 125.550, 13.047],
  ["M6", 136.350, 13.047],
  ["M6", 147.150, 13.047],
  ["M6", 157.950, 13.047],
  ["M6", 168.750, 13.047],
  ["M6", 179.550, 13.047],
  ["M6", 190.350, 13.047],
  ["M6", 201.150, 13.047],
  ["M6", 211.950, 13.047],
  ["M6", 6.750, 7.647],
  ["M6", 17.550, 7.647],
  ["M6", 28.350, 7.647],
  ["M6", 39.150, 7.647],
  ["M6", 49.950, 7.647],
  ["M6", 60.750, 7.647],
  ["M6", 71.550, 7.647],
  ["M6", 82.350, 7.647],
  ["M6", 93.150, 7.647],
  ["M6", 103.950, 7.647],
  ["M6", 114.750, 7.647],
  ["M6", 125.550, 7.647],
  ["M6", 136.350, 7.647],
  ["M6", 147.150, 7.647],
  ["M6", 157.950, 7.647],
  ["M6", 168.750, 7.647],
  ["M6", 179.550, 7.647],
  ["M6", 190.350, 7.647],
  ["M6", 201.150, 7.647],
  ["M6", 211.950, 7.647],
  ["M6", 6.750, 2.247],
  ["M6", 17.550, 2.247],
  ["M6", 28.350, 2.247],
  ["M6", 39.150, 2.247],
  ["M6", 49.950, 2.247],
  ["M6", 60.750, 2.247],
  ["M6", 71.550, 2.247],
  ["M6", 82.350, 2.247],
  ["M6", 93.150, 2.247],
  ["M6", 103.950, 2.247],
  ["M6", 114.750, 2.247],
  ["M6", 125.550, 2.247],
  ["M6", 136.350, 2.247],
  ["M6", 147.150, 2.247],
  ["M6", 157.950, 2.247],
  ["M6", 168.750, 2.247],
  ["M6", 179.550, 2.247],
  ["M6", 190.350, 2.247],
  ["M6", 201.150, 2.247],
  ["M6", 211.950, 2.247]
]
sources.VSS = [
  ["M6", 12.150, 109.863],
  ["M6", 22.950, 109.863],
  ["M6", 33.750, 109.863],
  ["M6", 44.550, 109.863],
  ["M6", 55.350, 109.863],
  ["M6", 66.150, 109.863],
  ["M6", 76.950, 109.863],
  ["M6", 87.750, 109.863],
  ["M6", 98.550, 109.863],
  ["M6", 109.350, 109.863],
  ["M6", 120.150, 109.863],
  ["M6", 130.950, 109.863],
  ["M6", 141.750, 109.863],
  ["M6", 152.550, 109.863],
  ["M6", 163.350, 109.863],
  ["M6", 174.150, 109.863],
  ["M6", 184.950, 109.863],
  ["M6", 195.750, 109.863],
  ["M6", 206.550, 109.863],
  ["M6", 217.350, 109.863],
  ["M6", 12.150, 104.463],
  ["M6", 22.950, 104.463],
  ["M6", 33.750, 104.463],
  ["M6", 44.550, 104.463],
  ["M6", 55.350, 104.463],
  ["M6", 66.150, 104.463],
  ["M6", 76.950, 104.463],
  ["M6", 87.750, 104.463],
  ["M6", 98.550, 104.463],
  ["M6", 109.350, 104.463],
  ["M6", 120.150, 104.463],
  ["M6", 130.950, 104.463],
  ["M6", 141.750, 104.463],
  ["M6", 152.550, 104.463],
  ["M6", 163.350, 104.463],
  ["M6", 174.150, 104.463],
  ["M6", 184.950, 104.463],
  ["M6", 195.750, 104.463],
  ["M6", 206.550, 104.463],
  ["M6", 217.350, 104.463],
  ["M6", 12.150, 99.063],
  ["M6", 22.950, 99.063],
  ["M6", 33.750, 99.063],
  ["M6", 44.550, 99.063],
  ["M6", 55.350, 99.063],
  ["M6", 66.150, 99.063],
  ["M6", 76.950, 99.063],
  ["M6", 87.750, 99.063],
  ["M6", 98.550, 99.063],
  ["M6", 109.350, 99.063],
  ["M6", 120.150, 99.063],
  ["M6", 130.950, 99.063],
  ["M6", 141.750, 99.063],
  ["M6", 152.550, 99.063],
  ["M6", 163.350, 99.063],
  ["M6", 174.150, 99.063],
  ["M6", 184.950, 99.063],
  ["M6", 195.750, 99.063],
  ["M6", 206.550, 99.063],
  ["M6", 217.350, 99.063],
  ["M6", 12.150, 93.663],
  ["M6", 22.950, 93.663],
  ["M6", 33.750, 93.663],
  ["M6", 44.550, 93.663],
  ["M6", 55.350, 93.663],
  ["M6", 66.150, 93.663],
  ["M6", 76.950, 93.663],
  ["M6", 87.750, 93.663],
  ["M6", 98.550, 93.663],
  ["M6", 109.350, 93.663],
  ["M6", 120.150, 93.663],
  ["M6", 130.950, 93.663],
  ["M6", 141.750, 93.663],
  ["M6", 152.550, 93.663],
  ["M6", 163.350, 93.663],
  ["M6", 174.150, 93.663],
  ["M6", 184.950, 93.663],
  ["M6", 195.750, 93.663],
  ["M6", 206.550, 93.663],
  ["M6", 217.350, 93.663],
  ["M6", 12.150, 88.263],
  ["M6", 22.950, 88.263],
  ["M6", 33.750, 88.263],
  ["M6", 44.550, 88.263],
  ["M6", 55.350, 88.263],
  ["M6", 66.150, 88.263],
  ["M6", 76.950, 88.263],
  ["M6", 87.750, 88.263],
  ["M6", 98.550, 88.263],
  ["M6", 109.350, 88.263],
  ["M6", 120.150, 88.263],
  ["M6", 130.950, 88.263],
  ["M6", 141.750, 88.263],
  ["M6", 152.550, 88.263],
  ["M6", 163.350, 88.263],
  ["M6", 174.150, 88.263],
  ["M6", 184.950, 88.263],
  ["M6", 195.750, 88.263],
  ["M6", 206.550, 88.263],
  ["M6", 217.350, 88.263],
  ["M6", 12.150, 82.863],
  ["M6", 22.950, 82.863],
  ["M6", 33.750, 82.863],
  ["M6", 44.550, 82.863],
  ["M6", 55.350, 82.863],
  ["M6", 66.150, 82.863],
  ["M6", 76.950, 82.863],
  ["M6", 87.750, 82.863],
  ["M6", 98.550, 82.863],
  ["M6", 109.350, 82.863],
  ["M6", 120.150, 82.863],
  ["M6", 130.950, 82.863],
  ["M6", 141.750, 82.863],
  ["M6", 152.550, 82.863],
  ["M6", 163.350, 82.863],
  ["M6", 174.150, 82.863],
  ["M6", 184.950, 82.863],
  ["M6", 195.750, 82.863],
  ["M6", 206.550, 82.863],
  ["M6", 217.350, 82.863],
  ["M6", 12.150, 77.463],
  ["M6", 22.950, 77.463],
  ["M6", 33.750, 77.463],
  ["M6", 44.550, 77.463],
  ["M6", 55.350, 77.463],
  ["M6", 66.150, 77.463],
  ["M6", 76.950, 77.463],
  ["M6", 87.750, 77.463],
  ["M6", 98.550, 77.463],
  ["M6", 109.350, 77.463],
  ["M6", 120.150, 77.463],
  ["M6", 130.950, 77.463],
  ["M6", 141.750, 77.463],
  ["M6", 152.550, 77.463],
  ["M6", 163.350, 77.463],
  ["M6", 174.150, 77.463],
  ["M6", 184.950, 77.463],
  ["M6", 195.750, 77.463],
  ["M6", 206.550, 77.463],
  ["M6", 217.350, 77.463],
  ["M6", 12.150, 72.063],
  ["M6", 22.950, 72.063],
  ["M6", 33.750, 72.063],
  ["M6", 44.550, 72.063],
  ["M6", 55.350, 72.063],
  ["M6", 66.150, 72.063],
  ["M6", 76.950, 72.063],
  ["M6", 87.750, 72.063],
  ["M6", 98.550, 72.063],
  ["M6", 109.350, 72.063],
  ["M6", 120.150, 72.063],
  ["M6", 130.950, 72.063],
  ["M6", 141.750, 72.063],
  ["M6", 152.550, 72.063],
  ["M6", 163.350, 72.063],
  ["M6", 174.150, 72.063],
  ["M6", 184.950, 72.063],
  ["M6", 195.750, 72.063],
  ["M6", 206.550, 72.063],
  ["M6", 217.350, 72.063],
  ["M6", 12.150, 66.663],
  ["M6", 22.950, 66.663],
  ["M6", 33.750, 66.663],
  ["M6", 44.550, 66.663],
  ["M6", 55.350, 66.663],
  ["M6", 66.150, 66.663],
  ["M6", 76.950, 66.663],
  ["M6", 87.750, 66.663],
  ["M6", 98.550, 66.663],
  ["M6", 109.350, 66.663],
  ["M6", 120.150, 66.663],
  ["M6", 130.950, 66.663],
  ["M6", 141.750, 66.663],
  ["M6", 152.550, 66.663],
  ["M6", 163.350, 66.663],
  ["M6", 174.150, 66.663],
  ["M6", 184.950, 66.663],
  ["M6", 195.750, 66.663],
  ["M6", 206.550, 66.663],
  ["M6", 217.350, 66.663],
  ["M6", 12.150, 61.263],
  ["M6", 22.950, 61.263],
  ["M6", 33.750, 61.263],
  ["M6", 44.550, 61.263],
  ["M6", 55.350, 61.263],
  ["M6", 66.150, 61.263],
  ["M6", 76.950, 61.263],
  ["M6", 87.750, 61.263],
  ["M6", 98.550, 61.263],
  ["M6", 109.350, 61.263],
  ["M6", 120.150, 61.263],
  ["M6", 130.950, 61.263],
  ["M6", 141.750, 61.263],
  ["M6", 152.550, 61.263],
  ["M6", 163.350, 61.263],
  ["M6", 174.150, 61.263],
  ["M6", 184.950, 61.263],
  ["M6", 195.750, 61.263],
  ["M6", 206.550, 61.263],
  ["M6", 217.350, 61.263],
  ["M6", 12.150, 55.863],
  ["M6", 22.950, 55.863],
  ["M6", 33.750, 55.863],
  ["M6", 44.550, 55.863],
  ["M6", 55.350, 55.863],
  ["M6", 66.150, 55.863],
  ["M6", 76.950, 55.863],
  ["M6", 87.750, 55.863],
  ["M6", 98.550, 55.863],
  ["M6", 109.350, 55.863],
  ["M6", 120.150, 55.863],
  ["M6", 130.950, 55.863],
  ["M6", 141.750, 55.863],
  ["M6", 152.550, 55.863],
  ["M6", 163.350, 55.863],
  ["M6", 174.150, 55.863],
  ["M6", 184.950, 55.863],
  ["M6", 195.750, 55.863],
  ["M6", 206.550, 55.863],
  ["M6", 217.350, 55.863],
  ["M6", 12.150, 50.463],
  ["M6", 22.950, 50.463],
  ["M6", 33.750, 50.463],
  ["M6", 44.550, 50.463],
  ["M6", 55.350, 50.463],
  ["M6", 66.150, 50.463],
  ["M6", 76.950, 50.463],
  ["M6", 87.750, 50.463],
  ["M6", 98.550, 50.463],
  ["M6", 109.350, 50.463],
  ["M6", 120.150, 50.463],
  ["M6", 130.950, 50.463],
  ["M6", 141.750, 50.463],
  ["M6", 152.550, 50.463],
  ["M6", 163.350, 50.463],
  ["M6", 174.150, 50.463],
  ["M6", 184.950, 50.463],
  ["M6", 195.750, 50.463],
  ["M6", 206.550, 50.463],
  ["M6", 217.350, 50.463],
  ["M6", 12.150, 45.063],
  ["M6", 22.950, 45.063],
  ["M6", 33.750, 45.063],
  ["M6", 44.550, 45.063],
  ["M6", 55.350, 45.063],
  ["M6", 66.150, 45.063],
  ["M6", 76.950, 45.063],
  ["M6", 87.750, 45.063],
  ["M6", 98.550, 45.063],
  ["M6", 109.350, 45.063],
  ["M6", 120.150, 45.063],
  ["M6", 130.950, 45.063],
  ["M6", 141.750, 45.063],
  ["M6", 152.550, 45.063],
  ["M6", 163.350, 45.063],
  ["M6", 174.150, 45.063],
  ["M6", 184.950, 45.063],
  ["M6", 195.750, 45.063],
  ["M6", 206.550, 45.063],
  ["M6", 217.350, 45.063],
  ["M6", 12.150, 39.663],
  ["M6", 22.950, 39.663],
  ["M6", 33.750, 39.663],
  ["M6", 44.550, 39.663],
  ["M6", 55.350, 39.663],
  ["M6", 66.150, 39.663],
  ["M6", 76.950, 39.663],
  ["M6", 87.750, 39.663],
  ["M6", 98.550, 39.663],
  ["M6", 109.350, 39.663],
  ["M6", 120.150, 39.663],
  ["M6", 130.950, 39.663],
  ["M6", 141.750, 39.663],
  ["M6", 152.550, 39.663],
  ["M6", 163.350, 39.663],
  ["M6", 174.150, 39.663],
  ["M6", 184.950, 39.663],
  ["M6", 195.750, 39.663],
  ["M6", 206.550, 39.663],
  ["M6", 217.350, 39.663],
  ["M6", 12.150, 34.263],
  ["M6", 22.950, 34.263],
  ["M6", 33.750, 34.263],
  ["M6", 44.550, 34.263],
  ["M6", 55.350, 34.263],
  ["M6", 66.150, 34.263],
  ["M6", 76.950, 34.263],
  ["M6", 87.750, 34.263],
  ["M6", 98.550, 34.263],
  ["M6", 109.350, 34.263],
  ["M6", 120.150, 34.263],
  ["M6", 130.950, 34.263],
  ["M6", 141.750, 34.263],
  ["M6", 152.550, 34.263],
  ["M6", 163.350, 34.263],
  ["M6", 174.150, 34.263],
  ["M6", 184.950, 34.263],
  ["M6", 195.750, 34.263],
  ["M6", 206.550, 34.263],
  ["M6", 217.350, 34.263],
  ["M6", 12.150, 28.863],
  ["M6", 22.950, 28.863],
  ["M6", 33.750, 28.863],
  ["M6", 44.550, 28.863],
  ["M6", 55.350, 28.863],
  ["M6", 66.150, 28.863],
  ["M6", 76.950, 28.863],
  ["M6", 87.750, 28.863],
  ["M6", 98.550, 28.863],
  ["M6", 109.350, 28.863],
  ["M6", 120.150, 28.863],
  ["M6", 130.950, 28.863],
  ["M6", 141.750, 28.863],
  ["M6", 152.550, 28.863],
  ["M6", 163.350, 28.863],
  ["M6", 174.150, 28.863],
  ["M6", 184.950, 28.863],
  ["M6", 195.750, 28.863],
  ["M6", 206.550, 28.863],
  ["M6", 217.350, 28.863],
  ["M6", 12.150, 23.463],
  ["M6", 22.950, 23.463],
  ["M6", 33.750, 23.463],
  ["M6", 44.550, 23.463],
  ["M6", 55.350, 23.463],
  ["M6", 66.150, 23.463],
  ["M6", 76.950, 23.463],
  ["M6", 87.750, 23.463],
  ["M6", 98.550, 23.463],
  ["M6", 109.350, 23.463],
  ["M6", 120.150, 23.463],
  ["M6", 130.950, 23.463],
  ["M6", 141.750, 23.463],
  ["M6", 152.550, 23.463],
  ["M6", 163.350, 23.463],
  ["M6", 174.150, 23.463],
  ["M6", 184.950, 23.463],
  ["M6", 195.750, 23.463],
  ["M6", 206.550, 23.463],
  ["M6", 217.350, 23.463],
  ["M6", 12.150, 18.063],
  ["M6", 22.950, 18.063],
  ["M6", 33.750, 18.063],
  ["M6", 44.550, 18.063],
  ["M6", 55.350, 18.063],
  ["M6", 66.150, 18.063],
  ["M6", 76.950, 18.063],
  ["M6", 87.750, 18.063],
  ["M6", 98.550, 18.063],
  ["M6", 109.350, 18.063],
  ["M6", 120.150, 18.063],
  ["M6", 130.950, 18.063],
  ["M6", 141.750, 18.063],
  ["M6", 152.550, 18.063],
  ["M6", 163.350, 18.063],
  ["M6", 174.150, 18.063],
  ["M6", 184.950, 18.063],
  ["M6", 195.750, 18.063],
  ["M6", 206.550, 18.063],
  ["M6", 217.350, 18.063],
  ["M6", 12.150, 12.663],
  ["M6", 22.950, 12.663],
  ["M6", 33.750, 12.663],
  ["M6", 44.550, 12.663],
  ["M6", 55.350, 12.663],
  ["M6", 66.150, 12.663],
  ["M6", 76.950, 12.663],
  ["M6", 87.750, 12.663],
  ["M6", 98.550, 12.663],
  ["M6", 109.350, 12.663],
  ["M6", 120.150, 12.663],
  ["M6", 130.950, 12.663],
  ["M6", 141.750, 12.663],
  ["M6", 152.550, 12.663],
  ["M6", 163.350, 12.663],
  ["M6", 174.150, 12.663],
  ["M6", 184.950, 12.663],
  ["M6", 195.750, 12.663],
  ["M6", 206.550, 12.663],
  ["M6", 217.350, 12.663],
  ["M6", 12.150, 7.263],
  ["M6", 22.950, 7.263],
  ["M6", 33.750, 7.263],
  ["M6", 44.550, 7.263],
  ["M6", 55.350, 7.263],
  ["M6", 66.150, 7.263],
  ["M6", 76.950, 7.263],
  ["M6", 87.750, 7.263],
  ["M6", 98.550, 7.263],
  ["M6", 109.350, 7.263],
  ["M6", 120.150, 7.263],
  ["M6", 130.950, 7.263],
  ["M6", 141.750, 7.263],
  ["M6", 152.550, 7.263],
  ["M6", 163.350, 7.263],
  ["M6", 174.150, 7.263],
  ["M6", 184.950, 7.263],
  ["M6", 195.750, 7.263],
  ["M6", 206.550, 7.263],
  ["M6", 217.350, 7.263],
  ["M6", 12.150, 1.863],
  ["M6", 22.950, 1.863],
  ["M6", 33.750, 1.863],
  ["M6", 44.550, 1.863],
  ["M6", 55.350, 1.863],
  ["M6", 66.150, 1.863],
  ["M6", 76.950, 1.863],
  ["M6", 87.750, 1.863],
  ["M6", 98.550, 1.863],
  ["M6", 109.350, 1.863],
  ["M6", 120.150, 1.863],
  ["M6", 130.950, 1.863],
  ["M6", 141.750, 1.863],
  ["M6", 152.550, 1.863],
  ["M6", 163.350, 1.863],
  ["M6", 174.150, 1.863],
  ["M6", 184.950, 1.863],
  ["M6", 195.750, 1.863],
  ["M6", 206.550, 1.863],
  ["M6", 217.350, 1.863]
]
