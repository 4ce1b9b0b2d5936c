# written by flow/register_store/bumps.tcl from the top's power grid: make LEVEL=register_store bumps
# 18 VDD and 18 VSS bumps at 50.0 um pitch, 16.0 um pads
[power]
sources.VDD = [
  ["M9", 16.540, 22.900],
  ["M9", 16.540, 28.900],
  ["M9", 16.540, 34.900],
  ["M9", 10.540, 22.900],
  ["M9", 10.540, 28.900],
  ["M9", 10.540, 34.900],
  ["M9", 4.540, 22.900],
  ["M9", 4.540, 28.900],
  ["M9", 4.540, 34.900],
  ["M9", 16.540, 122.900],
  ["M9", 16.540, 128.900],
  ["M9", 16.540, 134.900],
  ["M9", 10.540, 122.900],
  ["M9", 10.540, 128.900],
  ["M9", 10.540, 134.900],
  ["M9", 4.540, 122.900],
  ["M9", 4.540, 128.900],
  ["M9", 4.540, 134.900],
  ["M9", 16.540, 222.900],
  ["M9", 16.540, 228.900],
  ["M9", 16.540, 234.900],
  ["M9", 10.540, 222.900],
  ["M9", 10.540, 228.900],
  ["M9", 10.540, 234.900],
  ["M9", 4.540, 222.900],
  ["M9", 4.540, 228.900],
  ["M9", 4.540, 234.900],
  ["M9", 64.540, 72.900],
  ["M9", 64.540, 78.900],
  ["M9", 64.540, 84.900],
  ["M9", 58.540, 72.900],
  ["M9", 58.540, 78.900],
  ["M9", 58.540, 84.900],
  ["M9", 64.540, 172.900],
  ["M9", 64.540, 178.900],
  ["M9", 64.540, 184.900],
  ["M9", 58.540, 172.900],
  ["M9", 58.540, 178.900],
  ["M9", 58.540, 184.900],
  ["M9", 64.540, 272.900],
  ["M9", 64.540, 278.900],
  ["M9", 64.540, 284.900],
  ["M9", 58.540, 272.900],
  ["M9", 58.540, 278.900],
  ["M9", 58.540, 284.900],
  ["M9", 118.540, 22.900],
  ["M9", 118.540, 28.900],
  ["M9", 118.540, 34.900],
  ["M9", 112.540, 22.900],
  ["M9", 112.540, 28.900],
  ["M9", 112.540, 34.900],
  ["M9", 106.540, 22.900],
  ["M9", 106.540, 28.900],
  ["M9", 106.540, 34.900],
  ["M9", 118.540, 122.900],
  ["M9", 118.540, 128.900],
  ["M9", 118.540, 134.900],
  ["M9", 112.540, 122.900],
  ["M9", 112.540, 128.900],
  ["M9", 112.540, 134.900],
  ["M9", 106.540, 122.900],
  ["M9", 106.540, 128.900],
  ["M9", 106.540, 134.900],
  ["M9", 118.540, 222.900],
  ["M9", 118.540, 228.900],
  ["M9", 118.540, 234.900],
  ["M9", 112.540, 222.900],
  ["M9", 112.540, 228.900],
  ["M9", 112.540, 234.900],
  ["M9", 106.540, 222.900],
  ["M9", 106.540, 228.900],
  ["M9", 106.540, 234.900],
  ["M9", 166.540, 72.900],
  ["M9", 166.540, 78.900],
  ["M9", 166.540, 84.900],
  ["M9", 160.540, 72.900],
  ["M9", 160.540, 78.900],
  ["M9", 160.540, 84.900],
  ["M9", 154.540, 72.900],
  ["M9", 154.540, 78.900],
  ["M9", 154.540, 84.900],
  ["M9", 166.540, 172.900],
  ["M9", 166.540, 178.900],
  ["M9", 166.540, 184.900],
  ["M9", 160.540, 172.900],
  ["M9", 160.540, 178.900],
  ["M9", 160.540, 184.900],
  ["M9", 154.540, 172.900],
  ["M9", 154.540, 178.900],
  ["M9", 154.540, 184.900],
  ["M9", 166.540, 272.900],
  ["M9", 166.540, 278.900],
  ["M9", 166.540, 284.900],
  ["M9", 160.540, 272.900],
  ["M9", 160.540, 278.900],
  ["M9", 160.540, 284.900],
  ["M9", 154.540, 272.900],
  ["M9", 154.540, 278.900],
  ["M9", 154.540, 284.900],
  ["M9", 214.540, 22.900],
  ["M9", 214.540, 28.900],
  ["M9", 214.540, 34.900],
  ["M9", 208.540, 22.900],
  ["M9", 208.540, 28.900],
  ["M9", 208.540, 34.900],
  ["M9", 214.540, 122.900],
  ["M9", 214.540, 128.900],
  ["M9", 214.540, 134.900],
  ["M9", 208.540, 122.900],
  ["M9", 208.540, 128.900],
  ["M9", 208.540, 134.900],
  ["M9", 214.540, 222.900],
  ["M9", 214.540, 228.900],
  ["M9", 214.540, 234.900],
  ["M9", 208.540, 222.900],
  ["M9", 208.540, 228.900],
  ["M9", 208.540, 234.900],
  ["M9", 268.540, 72.900],
  ["M9", 268.540, 78.900],
  ["M9", 268.540, 84.900],
  ["M9", 262.540, 72.900],
  ["M9", 262.540, 78.900],
  ["M9", 262.540, 84.900],
  ["M9", 256.540, 72.900],
  ["M9", 256.540, 78.900],
  ["M9", 256.540, 84.900],
  ["M9", 268.540, 172.900],
  ["M9", 268.540, 178.900],
  ["M9", 268.540, 184.900],
  ["M9", 262.540, 172.900],
  ["M9", 262.540, 178.900],
  ["M9", 262.540, 184.900],
  ["M9", 256.540, 172.900],
  ["M9", 256.540, 178.900],
  ["M9", 256.540, 184.900],
  ["M9", 268.540, 272.900],
  ["M9", 268.540, 278.900],
  ["M9", 268.540, 284.900],
  ["M9", 262.540, 272.900],
  ["M9", 262.540, 278.900],
  ["M9", 262.540, 284.900],
  ["M9", 256.540, 272.900],
  ["M9", 256.540, 278.900],
  ["M9", 256.540, 284.900],
]
sources.VSS = [
  ["M9", 19.540, 72.900],
  ["M9", 19.540, 78.900],
  ["M9", 19.540, 84.900],
  ["M9", 13.540, 72.900],
  ["M9", 13.540, 78.900],
  ["M9", 13.540, 84.900],
  ["M9", 7.540, 72.900],
  ["M9", 7.540, 78.900],
  ["M9", 7.540, 84.900],
  ["M9", 19.540, 172.900],
  ["M9", 19.540, 178.900],
  ["M9", 19.540, 184.900],
  ["M9", 13.540, 172.900],
  ["M9", 13.540, 178.900],
  ["M9", 13.540, 184.900],
  ["M9", 7.540, 172.900],
  ["M9", 7.540, 178.900],
  ["M9", 7.540, 184.900],
  ["M9", 19.540, 272.900],
  ["M9", 19.540, 278.900],
  ["M9", 19.540, 284.900],
  ["M9", 13.540, 272.900],
  ["M9", 13.540, 278.900],
  ["M9", 13.540, 284.900],
  ["M9", 7.540, 272.900],
  ["M9", 7.540, 278.900],
  ["M9", 7.540, 284.900],
  ["M9", 67.540, 22.900],
  ["M9", 67.540, 28.900],
  ["M9", 67.540, 34.900],
  ["M9", 61.540, 22.900],
  ["M9", 61.540, 28.900],
  ["M9", 61.540, 34.900],
  ["M9", 55.540, 22.900],
  ["M9", 55.540, 28.900],
  ["M9", 55.540, 34.900],
  ["M9", 67.540, 122.900],
  ["M9", 67.540, 128.900],
  ["M9", 67.540, 134.900],
  ["M9", 61.540, 122.900],
  ["M9", 61.540, 128.900],
  ["M9", 61.540, 134.900],
  ["M9", 55.540, 122.900],
  ["M9", 55.540, 128.900],
  ["M9", 55.540, 134.900],
  ["M9", 67.540, 222.900],
  ["M9", 67.540, 228.900],
  ["M9", 67.540, 234.900],
  ["M9", 61.540, 222.900],
  ["M9", 61.540, 228.900],
  ["M9", 61.540, 234.900],
  ["M9", 55.540, 222.900],
  ["M9", 55.540, 228.900],
  ["M9", 55.540, 234.900],
  ["M9", 115.540, 72.900],
  ["M9", 115.540, 78.900],
  ["M9", 115.540, 84.900],
  ["M9", 109.540, 72.900],
  ["M9", 109.540, 78.900],
  ["M9", 109.540, 84.900],
  ["M9", 115.540, 172.900],
  ["M9", 115.540, 178.900],
  ["M9", 115.540, 184.900],
  ["M9", 109.540, 172.900],
  ["M9", 109.540, 178.900],
  ["M9", 109.540, 184.900],
  ["M9", 115.540, 272.900],
  ["M9", 115.540, 278.900],
  ["M9", 115.540, 284.900],
  ["M9", 109.540, 272.900],
  ["M9", 109.540, 278.900],
  ["M9", 109.540, 284.900],
  ["M9", 169.540, 22.900],
  ["M9", 169.540, 28.900],
  ["M9", 169.540, 34.900],
  ["M9", 163.540, 22.900],
  ["M9", 163.540, 28.900],
  ["M9", 163.540, 34.900],
  ["M9", 157.540, 22.900],
  ["M9", 157.540, 28.900],
  ["M9", 157.540, 34.900],
  ["M9", 169.540, 122.900],
  ["M9", 169.540, 128.900],
  ["M9", 169.540, 134.900],
  ["M9", 163.540, 122.900],
  ["M9", 163.540, 128.900],
  ["M9", 163.540, 134.900],
  ["M9", 157.540, 122.900],
  ["M9", 157.540, 128.900],
  ["M9", 157.540, 134.900],
  ["M9", 169.540, 222.900],
  ["M9", 169.540, 228.900],
  ["M9", 169.540, 234.900],
  ["M9", 163.540, 222.900],
  ["M9", 163.540, 228.900],
  ["M9", 163.540, 234.900],
  ["M9", 157.540, 222.900],
  ["M9", 157.540, 228.900],
  ["M9", 157.540, 234.900],
  ["M9", 217.540, 72.900],
  ["M9", 217.540, 78.900],
  ["M9", 217.540, 84.900],
  ["M9", 211.540, 72.900],
  ["M9", 211.540, 78.900],
  ["M9", 211.540, 84.900],
  ["M9", 205.540, 72.900],
  ["M9", 205.540, 78.900],
  ["M9", 205.540, 84.900],
  ["M9", 217.540, 172.900],
  ["M9", 217.540, 178.900],
  ["M9", 217.540, 184.900],
  ["M9", 211.540, 172.900],
  ["M9", 211.540, 178.900],
  ["M9", 211.540, 184.900],
  ["M9", 205.540, 172.900],
  ["M9", 205.540, 178.900],
  ["M9", 205.540, 184.900],
  ["M9", 217.540, 272.900],
  ["M9", 217.540, 278.900],
  ["M9", 217.540, 284.900],
  ["M9", 211.540, 272.900],
  ["M9", 211.540, 278.900],
  ["M9", 211.540, 284.900],
  ["M9", 205.540, 272.900],
  ["M9", 205.540, 278.900],
  ["M9", 205.540, 284.900],
  ["M9", 265.540, 22.900],
  ["M9", 265.540, 28.900],
  ["M9", 265.540, 34.900],
  ["M9", 259.540, 22.900],
  ["M9", 259.540, 28.900],
  ["M9", 259.540, 34.900],
  ["M9", 265.540, 122.900],
  ["M9", 265.540, 128.900],
  ["M9", 265.540, 134.900],
  ["M9", 259.540, 122.900],
  ["M9", 259.540, 128.900],
  ["M9", 259.540, 134.900],
  ["M9", 265.540, 222.900],
  ["M9", 265.540, 228.900],
  ["M9", 265.540, 234.900],
  ["M9", 259.540, 222.900],
  ["M9", 259.540, 228.900],
  ["M9", 259.540, 234.900],
]
