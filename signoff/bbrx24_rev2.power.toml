[power]
sources.VDD = [
  ["M9", 28.080, 17.000],
  ["M9", 28.080, 19.000],
  ["M9", 28.080, 21.000],
  ["M9", 28.080, 23.000],
  ["M9", 28.080, 25.000],
  ["M9", 28.080, 27.000],
  ["M9", 28.080, 29.000],
  ["M9", 28.080, 31.000],
  ["M9", 28.080, 33.000],
  ["M9", 18.080, 17.000],
  ["M9", 18.080, 19.000],
  ["M9", 18.080, 21.000],
  ["M9", 18.080, 23.000],
  ["M9", 18.080, 25.000],
  ["M9", 18.080, 27.000],
  ["M9", 18.080, 29.000],
  ["M9", 18.080, 31.000],
  ["M9", 18.080, 33.000],
  ["M9", 28.080, 67.000],
  ["M9", 28.080, 69.000],
  ["M9", 28.080, 71.000],
  ["M9", 28.080, 73.000],
  ["M9", 28.080, 75.000],
  ["M9", 28.080, 77.000],
  ["M9", 28.080, 79.000],
  ["M9", 28.080, 81.000],
  ["M9", 28.080, 83.000],
  ["M9", 18.080, 67.000],
  ["M9", 18.080, 69.000],
  ["M9", 18.080, 71.000],
  ["M9", 18.080, 73.000],
  ["M9", 18.080, 75.000],
  ["M9", 18.080, 77.000],
  ["M9", 18.080, 79.000],
  ["M9", 18.080, 81.000],
  ["M9", 18.080, 83.000],
  ["M9", 28.080, 117.000],
  ["M9", 28.080, 119.000],
  ["M9", 28.080, 121.000],
  ["M9", 28.080, 123.000],
  ["M9", 28.080, 125.000],
  ["M9", 28.080, 127.000],
  ["M9", 28.080, 129.000],
  ["M9", 28.080, 131.000],
  ["M9", 28.080, 133.000],
  ["M9", 18.080, 117.000],
  ["M9", 18.080, 119.000],
  ["M9", 18.080, 121.000],
  ["M9", 18.080, 123.000],
  ["M9", 18.080, 125.000],
  ["M9", 18.080, 127.000],
  ["M9", 18.080, 129.000],
  ["M9", 18.080, 131.000],
  ["M9", 18.080, 133.000],
  ["M9", 78.080, 17.000],
  ["M9", 78.080, 19.000],
  ["M9", 78.080, 21.000],
  ["M9", 78.080, 23.000],
  ["M9", 78.080, 25.000],
  ["M9", 78.080, 27.000],
  ["M9", 78.080, 29.000],
  ["M9", 78.080, 31.000],
  ["M9", 78.080, 33.000],
  ["M9", 68.080, 17.000],
  ["M9", 68.080, 19.000],
  ["M9", 68.080, 21.000],
  ["M9", 68.080, 23.000],
  ["M9", 68.080, 25.000],
  ["M9", 68.080, 27.000],
  ["M9", 68.080, 29.000],
  ["M9", 68.080, 31.000],
  ["M9", 68.080, 33.000],
  ["M9", 78.080, 67.000],
  ["M9", 78.080, 69.000],
  ["M9", 78.080, 71.000],
  ["M9", 78.080, 73.000],
  ["M9", 78.080, 75.000],
  ["M9", 78.080, 77.000],
  ["M9", 78.080, 79.000],
  ["M9", 78.080, 81.000],
  ["M9", 78.080, 83.000],
  ["M9", 68.080, 67.000],
  ["M9", 68.080, 69.000],
  ["M9", 68.080, 71.000],
  ["M9", 68.080, 73.000],
  ["M9", 68.080, 75.000],
  ["M9", 68.080, 77.000],
  ["M9", 68.080, 79.000],
  ["M9", 68.080, 81.000],
  ["M9", 68.080, 83.000],
  ["M9", 78.080, 117.000],
  ["M9", 78.080, 119.000],
  ["M9", 78.080, 121.000],
  ["M9", 78.080, 123.000],
  ["M9", 78.080, 125.000],
  ["M9", 78.080, 127.000],
  ["M9", 78.080, 129.000],
  ["M9", 78.080, 131.000],
  ["M9", 78.080, 133.000],
  ["M9", 68.080, 117.000],
  ["M9", 68.080, 119.000],
  ["M9", 68.080, 121.000],
  ["M9", 68.080, 123.000],
  ["M9", 68.080, 125.000],
  ["M9", 68.080, 127.000],
  ["M9", 68.080, 129.000],
  ["M9", 68.080, 131.000],
  ["M9", 68.080, 133.000],
  ["M9", 128.080, 17.000],
  ["M9", 128.080, 19.000],
  ["M9", 128.080, 21.000],
  ["M9", 128.080, 23.000],
  ["M9", 128.080, 25.000],
  ["M9", 128.080, 27.000],
  ["M9", 128.080, 29.000],
  ["M9", 128.080, 31.000],
  ["M9", 128.080, 33.000],
  ["M9", 118.080, 17.000],
  ["M9", 118.080, 19.000],
  ["M9", 118.080, 21.000],
  ["M9", 118.080, 23.000],
  ["M9", 118.080, 25.000],
  ["M9", 118.080, 27.000],
  ["M9", 118.080, 29.000],
  ["M9", 118.080, 31.000],
  ["M9", 118.080, 33.000],
  ["M9", 178.080, 17.000],
  ["M9", 178.080, 19.000],
  ["M9", 178.080, 21.000],
  ["M9", 178.080, 23.000],
  ["M9", 178.080, 25.000],
  ["M9", 178.080, 27.000],
  ["M9", 178.080, 29.000],
  ["M9", 178.080, 31.000],
  ["M9", 178.080, 33.000],
  ["M9", 168.080, 17.000],
  ["M9", 168.080, 19.000],
  ["M9", 168.080, 21.000],
  ["M9", 168.080, 23.000],
  ["M9", 168.080, 25.000],
  ["M9", 168.080, 27.000],
  ["M9", 168.080, 29.000],
  ["M9", 168.080, 31.000],
  ["M9", 168.080, 33.000],
]
sources.VSS = [
  ["M9", 53.080, 42.000],
  ["M9", 53.080, 44.000],
  ["M9", 53.080, 46.000],
  ["M9", 53.080, 48.000],
  ["M9", 53.080, 50.000],
  ["M9", 53.080, 52.000],
  ["M9", 53.080, 54.000],
  ["M9", 53.080, 56.000],
  ["M9", 53.080, 58.000],
  ["M9", 43.080, 42.000],
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 46.000],
  ["M9", 43.080, 48.000],
  ["M9", 43.080, 50.000],
  ["M9", 43.080, 52.000],
  ["M9", 43.080, 54.000],
  ["M9", 43.080, 56.000],
  ["M9", 43.080, 58.000],
  ["M9", 53.080, 92.000],
  ["M9", 53.080, 94.000],
  ["M9", 53.080, 96.000],
  ["M9", 53.080, 98.000],
  ["M9", 53.080, 100.000],
  ["M9", 53.080, 102.000],
  ["M9", 53.080, 104.000],
  ["M9", 53.080, 106.000],
  ["M9", 53.080, 108.000],
  ["M9", 43.080, 92.000],
  ["M9", 43.080, 94.000],
  ["M9", 43.080, 96.000],
  ["M9", 43.080, 98.000],
  ["M9", 43.080, 100.000],
  ["M9", 43.080, 102.000],
  ["M9", 43.080, 104.000],
  ["M9", 43.080, 106.000],
  ["M9", 43.080, 108.000],
  ["M9", 103.080, 42.000],
  ["M9", 103.080, 44.000],
  ["M9", 103.080, 46.000],
  ["M9", 103.080, 48.000],
  ["M9", 103.080, 50.000],
  ["M9", 103.080, 52.000],
  ["M9", 103.080, 54.000],
  ["M9", 103.080, 56.000],
  ["M9", 103.080, 58.000],
  ["M9", 93.080, 42.000],
  ["M9", 93.080, 44.000],
  ["M9", 93.080, 46.000],
  ["M9", 93.080, 48.000],
  ["M9", 93.080, 50.000],
  ["M9", 93.080, 52.000],
  ["M9", 93.080, 54.000],
  ["M9", 93.080, 56.000],
  ["M9", 93.080, 58.000],
  ["M9", 103.080, 92.000],
  ["M9", 103.080, 94.000],
  ["M9", 103.080, 96.000],
  ["M9", 103.080, 98.000],
  ["M9", 103.080, 100.000],
  ["M9", 103.080, 102.000],
  ["M9", 103.080, 104.000],
  ["M9", 103.080, 106.000],
  ["M9", 103.080, 108.000],
  ["M9", 93.080, 92.000],
  ["M9", 93.080, 94.000],
  ["M9", 93.080, 96.000],
  ["M9", 93.080, 98.000],
  ["M9", 93.080, 100.000],
  ["M9", 93.080, 102.000],
  ["M9", 93.080, 104.000],
  ["M9", 93.080, 106.000],
  ["M9", 93.080, 108.000],
  ["M9", 153.080, 42.000],
  ["M9", 153.080, 44.000],
  ["M9", 153.080, 46.000],
  ["M9", 153.080, 48.000],
  ["M9", 153.080, 50.000],
  ["M9", 153.080, 52.000],
  ["M9", 153.080, 54.000],
  ["M9", 153.080, 56.000],
  ["M9", 153.080, 58.000],
  ["M9", 143.080, 42.000],
  ["M9", 143.080, 44.000],
  ["M9", 143.080, 46.000],
  ["M9", 143.080, 48.000],
  ["M9", 143.080, 50.000],
  ["M9", 143.080, 52.000],
  ["M9", 143.080, 54.000],
  ["M9", 143.080, 56.000],
  ["M9", 143.080, 58.000],
  ["M9", 203.080, 42.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 46.000],
  ["M9", 203.080, 48.000],
  ["M9", 203.080, 50.000],
  ["M9", 203.080, 52.000],
  ["M9", 203.080, 54.000],
  ["M9", 203.080, 56.000],
  ["M9", 203.080, 58.000],
  ["M9", 193.080, 42.000],
  ["M9", 193.080, 44.000],
  ["M9", 193.080, 46.000],
  ["M9", 193.080, 48.000],
  ["M9", 193.080, 50.000],
  ["M9", 193.080, 52.000],
  ["M9", 193.080, 54.000],
  ["M9", 193.080, 56.000],
  ["M9", 193.080, 58.000],
]
