# Written by flow/power/partition_sources.tcl (make power-sources); do not edit.
[power.sources]
VDD = [
  ["M6", 5.024, 109.977],
  ["M6", 15.824, 109.977],
  ["M6", 26.624, 109.977],
  ["M6", 37.424, 109.977],
  ["M6", 48.224, 109.977],
  ["M6", 59.024, 109.977],
  ["M6", 69.824, 109.977],
  ["M6", 80.624, 109.977],
  ["M6", 91.424, 109.977],
  ["M6", 102.224, 109.977],
  ["M6", 113.024, 109.977],
  ["M6", 123.824, 109.977],
  ["M6", 134.624, 109.977],
  ["M6", 145.424, 109.977],
  ["M6", 156.224, 109.977],
  ["M6", 167.024, 109.977],
  ["M6", 5.024, 104.577],
  ["M6", 15.824, 104.577],
  ["M6", 26.624, 104.577],
  ["M6", 37.424, 104.577],
  ["M6", 48.224, 104.577],
  ["M6", 59.024, 104.577],
  ["M6", 69.824, 104.577],
  ["M6", 80.624, 104.577],
  ["M6", 91.424, 104.577],
  ["M6", 102.224, 104.577],
  ["M6", 113.024, 104.577],
  ["M6", 123.824, 104.577],
  ["M6", 134.624, 104.577],
  ["M6", 145.424, 104.577],
  ["M6", 156.224, 104.577],
  ["M6", 167.024, 104.577],
  ["M6", 5.024, 99.177],
  ["M6", 15.824, 99.177],
  ["M6", 26.624, 99.177],
  ["M6", 37.424, 99.177],
  ["M6", 48.224, 99.177],
  ["M6", 59.024, 99.177],
  ["M6", 69.824, 99.177],
  ["M6", 80.624, 99.177],
  ["M6", 91.424, 99.177],
  ["M6", 102.224, 99.177],
  ["M6", 113.024, 99.177],
  ["M6", 123.824, 99.177],
  ["M6", 134.624, 99.177],
  ["M6", 145.424, 99.177],
  ["M6", 156.224, 99.177],
  ["M6", 167.024, 99.177],
  ["M6", 5.024, 93.777],
  ["M6", 15.824, 93.777],
  ["M6", 26.624, 93.777],
  ["M6", 37.424, 93.777],
  ["M6", 48.224, 93.777],
  ["M6", 59.024, 93.777],
  ["M6", 69.824, 93.777],
  ["M6", 80.624, 93.777],
  ["M6", 91.424, 93.777],
  ["M6", 102.224, 93.777],
  ["M6", 113.024, 93.777],
  ["M6", 123.824, 93.777],
  ["M6", 134.624, 93.777],
  ["M6", 145.424, 93.777],
  ["M6", 156.224, 93.777],
  ["M6", 167.024, 93.777],
  ["M6", 5.024, 88.377],
  ["M6", 15.824, 88.377],
  ["M6", 26.624, 88.377],
  ["M6", 37.424, 88.377],
  ["M6", 48.224, 88.377],
  ["M6", 59.024, 88.377],
  ["M6", 69.824, 88.377],
  ["M6", 80.624, 88.377],
  ["M6", 91.424, 88.377],
  ["M6", 102.224, 88.377],
  ["M6", 113.024, 88.377],
  ["M6", 123.824, 88.377],
  ["M6", 134.624, 88.377],
  ["M6", 145.424, 88.377],
  ["M6", 156.224, 88.377],
  ["M6", 167.024, 88.377],
  ["M6", 5.024, 82.977],
  ["M6", 15.824, 82.977],
  ["M6", 26.624, 82.977],
  ["M6", 37.424, 82.977],
  ["M6", 48.224, 82.977],
  ["M6", 59.024, 82.977],
  ["M6", 69.824, 82.977],
  ["M6", 80.624, 82.977],
  ["M6", 91.424, 82.977],
  ["M6", 102.224, 82.977],
  ["M6", 113.024, 82.977],
  ["M6", 123.824, 82.977],
  ["M6", 134.624, 82.977],
  ["M6", 145.424, 82.977],
  ["M6", 156.224, 82.977],
  ["M6", 167.024, 82.977],
  ["M6", 5.024, 77.577],
  ["M6", 15.824, 77.577],
  ["M6", 26.624, 77.577],
  ["M6", 37.424, 77.577],
  ["M6", 48.224, 77.577],
  ["M6", 59.024, 77.577],
  ["M6", 69.824, 77.577],
  ["M6", 80.624, 77.577],
  ["M6", 91.424, 77.577],
  ["M6", 102.224, 77.577],
  ["M6", 113.024, 77.577],
  ["M6", 123.824, 77.577],
  ["M6", 134.624, 77.577],
  ["M6", 145.424, 77.577],
  ["M6", 156.224, 77.577],
  ["M6", 167.024, 77.577],
  ["M6", 5.024, 72.177],
  ["M6", 15.824, 72.177],
  ["M6", 26.624, 72.177],
  ["M6", 37.424, 72.177],
  ["M6", 48.224, 72.177],
  ["M6", 59.024, 72.177],
  ["M6", 69.824, 72.177],
  ["M6", 80.624, 72.177],
  ["M6", 91.424, 72.177],
  ["M6", 102.224, 72.177],
  ["M6", 113.024, 72.177],
  ["M6", 123.824, 72.177],
  ["M6", 134.624, 72.177],
  ["M6", 145.424, 72.177],
  ["M6", 156.224, 72.177],
  ["M6", 167.024, 72.177],
  ["M6", 5.024, 66.777],
  ["M6", 15.824, 66.777],
  ["M6", 26.624, 66.777],
  ["M6", 37.424, 66.777],
  ["M6", 48.224, 66.777],
  ["M6", 59.024, 66.777],
  ["M6", 69.824, 66.777],
  ["M6", 80.624, 66.777],
  ["M6", 91.424, 66.777],
  ["M6", 102.224, 66.777],
  ["M6", 113.024, 66.777],
  ["M6", 123.824, 66.777],
  ["M6", 134.624, 66.777],
  ["M6", 145.424, 66.777],
  ["M6", 156.224, 66.777],
  ["M6", 167.024, 66.777],
  ["M6", 5.024, 61.377],
  ["M6", 15.824, 61.377],
  ["M6", 26.624, 61.377],
  ["M6", 37.424, 61.377],
  ["M6", 48.224, 61.377],
  ["M6", 59.024, 61.377],
  ["M6", 69.824, 61.377],
  ["M6", 80.624, 61.377],
  ["M6", 91.424, 61.377],
  ["M6", 102.224, 61.377],
  ["M6", 113.024, 61.377],
  ["M6", 123.824, 61.377],
  ["M6", 134.624, 61.377],
  ["M6", 145.424, 61.377],
  ["M6", 156.224, 61.377],
  ["M6", 167.024, 61.377],
  ["M6", 5.024, 55.977],
  ["M6", 15.824, 55.977],
  ["M6", 26.624, 55.977],
  ["M6", 37.424, 55.977],
  ["M6", 48.224, 55.977],
  ["M6", 59.024, 55.977],
  ["M6", 69.824, 55.977],
  ["M6", 80.624, 55.977],
  ["M6", 91.424, 55.977],
  ["M6", 102.224, 55.977],
  ["M6", 113.024, 55.977],
  ["M6", 123.824, 55.977],
  ["M6", 134.624, 55.977],
  ["M6", 145.424, 55.977],
  ["M6", 156.224, 55.977],
  ["M6", 167.024, 55.977],
  ["M6", 5.024, 50.577],
  ["M6", 15.824, 50.577],
  ["M6", 26.624, 50.577],
  ["M6", 37.424, 50.577],
  ["M6", 48.224, 50.577],
  ["M6", 59.024, 50.577],
  ["M6", 69.824, 50.577],
  ["M6", 80.624, 50.577],
  ["M6", 91.424, 50.577],
  ["M6", 102.224, 50.577],
  ["M6", 113.024, 50.577],
  ["M6", 123.824, 50.577],
  ["M6", 134.624, 50.577],
  ["M6", 145.424, 50.577],
  ["M6", 156.224, 50.577],
  ["M6", 167.024, 50.577],
  ["M6", 5.024, 45.177],
  ["M6", 15.824, 45.177],
  ["M6", 26.624, 45.177],
  ["M6", 37.424, 45.177],
  ["M6", 48.224, 45.177],
  ["M6", 59.024, 45.177],
  ["M6", 69.824, 45.177],
  ["M6", 80.624, 45.177],
  ["M6", 91.424, 45.177],
  ["M6", 102.224, 45.177],
  ["M6", 113.024, 45.177],
  ["M6", 123.824, 45.177],
  ["M6", 134.624, 45.177],
  ["M6", 145.424, 45.177],
  ["M6", 156.224, 45.177],
  ["M6", 167.024, 45.177],
  ["M6", 5.024, 39.777],
  ["M6", 15.824, 39.777],
  ["M6", 26.624, 39.777],
  ["M6", 37.424, 39.777],
  ["M6", 48.224, 39.777],
  ["M6", 59.024, 39.777],
  ["M6", 69.824, 39.777],
  ["M6", 80.624, 39.777],
  ["M6", 91.424, 39.777],
  ["M6", 102.224, 39.777],
  ["M6", 113.024, 39.777],
  ["M6", 123.824, 39.777],
  ["M6", 134.624, 39.777],
  ["M6", 145.424, 39.777],
  ["M6", 156.224, 39.777],
  ["M6", 167.024, 39.777],
  ["M6", 5.024, 34.377],
  ["M6", 15.824, 34.377],
  ["M6", 26.624, 34.377],
  ["M6", 37.424, 34.377],
  ["M6", 48.224, 34.377],
  ["M6", 59.024, 34.377],
  ["M6", 69.824, 34.377],
  ["M6", 80.624, 34.377],
  ["M6", 91.424, 34.377],
  ["M6", 102.224, 34.377],
  ["M6", 113.024, 34.377],
  ["M6", 123.824, 34.377],
  ["M6", 134.624, 34.377],
  ["M6", 145.424, 34.377],
  ["M6", 156.224, 34.377],
  ["M6", 167.024, 34.377],
  ["M6", 5.024, 28.977],
  ["M6", 15.824, 28.977],
  ["M6", 26.624, 28.977],
  ["M6", 37.424, 28.977],
  ["M6", 48.224, 28.977],
  ["M6", 59.024, 28.977],
  ["M6", 69.824, 28.977],
  ["M6", 80.624, 28.977],
  ["M6", 91.424, 28.977],
  ["M6", 102.224, 28.977],
  ["M6", 113.024, 28.977],
  ["M6", 123.824, 28.977],
  ["M6", 134.624, 28.977],
  ["M6", 145.424, 28.977],
  ["M6", 156.224, 28.977],
  ["M6", 167.024, 28.977],
  ["M6", 5.024, 23.577],
  ["M6", 15.824, 23.577],
  ["M6", 26.624, 23.577],
  ["M6", 37.424, 23.577],
  ["M6", 48.224, 23.577],
  ["M6", 59.024, 23.577],
  ["M6", 69.824, 23.577],
  ["M6", 80.624, 23.577],
  ["M6", 91.424, 23.577],
  ["M6", 102.224, 23.577],
  ["M6", 113.024, 23.577],
  ["M6", 123.824, 23.577],
  ["M6", 134.624, 23.577],
  ["M6", 145.424, 23.577],
  ["M6", 156.224, 23.577],
  ["M6", 167.024, 23.577],
  ["M6", 5.024, 18.177],
  ["M6", 15.824, 18.177],
  ["M6", 26.624, 18.177],
  ["M6", 37.424, 18.177],
  ["M6", 48.224, 18.177],
  ["M6", 59.024, 18.177],
  ["M6", 69.824, 18.177],
  ["M6", 80.624, 18.177],
  ["M6", 91.424, 18.177],
  ["M6", 102.224, 18.177],
  ["M6", 113.024, 18.177],
  ["M6", 123.824, 18.177],
  ["M6", 134.624, 18.177],
  ["M6", 145.424, 18.177],
  ["M6", 156.224, 18.177],
  ["M6", 167.024, 18.177],
  ["M6", 5.024, 12.777],
  ["M6", 15.824, 12.777],
  ["M6", 26.624, 12.777],
  ["M6", 37.424, 12.777],
  ["M6", 48.224, 12.777],
  ["M6", 59.024, 12.777],
  ["M6", 69.824, 12.777],
  ["M6", 80.624, 12.777],
  ["M6", 91.424, 12.777],
  ["M6", 102.224, 12.777],
  ["M6", 113.024, 12.777],
  ["M6", 123.824, 12.777],
  ["M6", 134.624, 12.777],
  ["M6", 145.424, 12.777],
  ["M6", 156.224, 12.777],
  ["M6", 167.024, 12.777],
  ["M6", 5.024, 7.377],
  ["M6", 15.824, 7.377],
  ["M6", 26.624, 7.377],
  ["M6", 37.424, 7.377],
  ["M6", 48.224, 7.377],
  ["M6", 59.024, 7.377],
  ["M6", 69.824, 7.377],
  ["M6", 80.624, 7.377],
  ["M6", 91.424, 7.377],
  ["M6", 102.224, 7.377],
  ["M6", 113.024, 7.377],
  ["M6", 123.824, 7.377],
  ["M6", 134.624, 7.377],
  ["M6", 145.424, 7.377],
  ["M6", 156.224, 7.377],
  ["M6", 167.024, 7.377],
  ["M6", 5.024, 1.977],
  ["M6", 15.824, 1.977],
  ["M6", 26.624, 1.977],
  ["M6", 37.424, 1.977],
  ["M6", 48.224, 1.977],
  ["M6", 59.024, 1.977],
  ["M6", 69.824, 1.977],
  ["M6", 80.624, 1.977],
  ["M6", 91.424, 1.977],
  ["M6", 102.224, 1.977],
  ["M6", 113.024, 1.977],
  ["M6", 123.824, 1.977],
  ["M6", 134.624, 1.977],
  ["M6", 145.424, 1.977],
  ["M6", 156.224, 1.977],
  ["M6", 167.024, 1.977],
]
VSS = [
  ["M6", 10.424, 109.593],
  ["M6", 21.224, 109.593],
  ["M6", 32.024, 109.593],
  ["M6", 42.824, 109.593],
  ["M6", 53.624, 109.593],
  ["M6", 64.424, 109.593],
  ["M6", 75.224, 109.593],
  ["M6", 86.024, 109.593],
  ["M6", 96.824, 109.593],
  ["M6", 107.624, 109.593],
  ["M6", 118.424, 109.593],
  ["M6", 129.224, 109.593],
  ["M6", 140.024, 109.593],
  ["M6", 150.824, 109.593],
  ["M6", 161.624, 109.593],
  ["M6", 10.424, 104.193],
  ["M6", 21.224, 104.193],
  ["M6", 32.024, 104.193],
  ["M6", 42.824, 104.193],
  ["M6", 53.624, 104.193],
  ["M6", 64.424, 104.193],
  ["M6", 75.224, 104.193],
  ["M6", 86.024, 104.193],
  ["M6", 96.824, 104.193],
  ["M6", 107.624, 104.193],
  ["M6", 118.424, 104.193],
  ["M6", 129.224, 104.193],
  ["M6", 140.024, 104.193],
  ["M6", 150.824, 104.193],
  ["M6", 161.624, 104.193],
  ["M6", 10.424, 98.793],
  ["M6", 21.224, 98.793],
  ["M6", 32.024, 98.793],
  ["M6", 42.824, 98.793],
  ["M6", 53.624, 98.793],
  ["M6", 64.424, 98.793],
  ["M6", 75.224, 98.793],
  ["M6", 86.024, 98.793],
  ["M6", 96.824, 98.793],
  ["M6", 107.624, 98.793],
  ["M6", 118.424, 98.793],
  ["M6", 129.224, 98.793],
  ["M6", 140.024, 98.793],
  ["M6", 150.824, 98.793],
  ["M6", 161.624, 98.793],
  ["M6", 10.424, 93.393],
  ["M6", 21.224, 93.393],
  ["M6", 32.024, 93.393],
  ["M6", 42.824, 93.393],
  ["M6", 53.624, 93.393],
  ["M6", 64.424, 93.393],
  ["M6", 75.224, 93.393],
  ["M6", 86.024, 93.393],
  ["M6", 96.824, 93.393],
  ["M6", 107.624, 93.393],
  ["M6", 118.424, 93.393],
  ["M6", 129.224, 93.393],
  ["M6", 140.024, 93.393],
  ["M6", 150.824, 93.393],
  ["M6", 161.624, 93.393],
  ["M6", 10.424, 87.993],
  ["M6", 21.224, 87.993],
  ["M6", 32.024, 87.993],
  ["M6", 42.824, 87.993],
  ["M6", 53.624, 87.993],
  ["M6", 64.424, 87.993],
  ["M6", 75.224, 87.993],
  ["M6", 86.024, 87.993],
  ["M6", 96.824, 87.993],
  ["M6", 107.624, 87.993],
  ["M6", 118.424, 87.993],
  ["M6", 129.224, 87.993],
  ["M6", 140.024, 87.993],
  ["M6", 150.824, 87.993],
  ["M6", 161.624, 87.993],
  ["M6", 10.424, 82.593],
  ["M6", 21.224, 82.593],
  ["M6", 32.024, 82.593],
  ["M6", 42.824, 82.593],
  ["M6", 53.624, 82.593],
  ["M6", 64.424, 82.593],
  ["M6", 75.224, 82.593],
  ["M6", 86.024, 82.593],
  ["M6", 96.824, 82.593],
  ["M6", 107.624, 82.593],
  ["M6", 118.424, 82.593],
  ["M6", 129.224, 82.593],
  ["M6", 140.024, 82.593],
  ["M6", 150.824, 82.593],
  ["M6", 161.624, 82.593],
  ["M6", 10.424, 77.193],
  ["M6", 21.224, 77.193],
  ["M6", 32.024, 77.193],
  ["M6", 42.824, 77.193],
  ["M6", 53.624, 77.193],
  ["M6", 64.424, 77.193],
  ["M6", 75.224, 77.193],
  ["M6", 86.024, 77.193],
  ["M6", 96.824, 77.193],
  ["M6", 107.624, 77.193],
  ["M6", 118.424, 77.193],
  ["M6", 129.224, 77.193],
  ["M6", 140.024, 77.193],
  ["M6", 150.824, 77.193],
  ["M6", 161.624, 77.193],
  ["M6", 10.424, 71.793],
  ["M6", 21.224, 71.793],
  ["M6", 32.024, 71.793],
  ["M6", 42.824, 71.793],
  ["M6", 53.624, 71.793],
  ["M6", 64.424, 71.793],
  ["M6", 75.224, 71.793],
  ["M6", 86.024, 71.793],
  ["M6", 96.824, 71.793],
  ["M6", 107.624, 71.793],
  ["M6", 118.424, 71.793],
  ["M6", 129.224, 71.793],
  ["M6", 140.024, 71.793],
  ["M6", 150.824, 71.793],
  ["M6", 161.624, 71.793],
  ["M6", 10.424, 66.393],
  ["M6", 21.224, 66.393],
  ["M6", 32.024, 66.393],
  ["M6", 42.824, 66.393],
  ["M6", 53.624, 66.393],
  ["M6", 64.424, 66.393],
  ["M6", 75.224, 66.393],
  ["M6", 86.024, 66.393],
  ["M6", 96.824, 66.393],
  ["M6", 107.624, 66.393],
  ["M6", 118.424, 66.393],
  ["M6", 129.224, 66.393],
  ["M6", 140.024, 66.393],
  ["M6", 150.824, 66.393],
  ["M6", 161.624, 66.393],
  ["M6", 10.424, 60.993],
  ["M6", 21.224, 60.993],
  ["M6", 32.024, 60.993],
  ["M6", 42.824, 60.993],
  ["M6", 53.624, 60.993],
  ["M6", 64.424, 60.993],
  ["M6", 75.224, 60.993],
  ["M6", 86.024, 60.993],
  ["M6", 96.824, 60.993],
  ["M6", 107.624, 60.993],
  ["M6", 118.424, 60.993],
  ["M6", 129.224, 60.993],
  ["M6", 140.024, 60.993],
  ["M6", 150.824, 60.993],
  ["M6", 161.624, 60.993],
  ["M6", 10.424, 55.593],
  ["M6", 21.224, 55.593],
  ["M6", 32.024, 55.593],
  ["M6", 42.824, 55.593],
  ["M6", 53.624, 55.593],
  ["M6", 64.424, 55.593],
  ["M6", 75.224, 55.593],
  ["M6", 86.024, 55.593],
  ["M6", 96.824, 55.593],
  ["M6", 107.624, 55.593],
  ["M6", 118.424, 55.593],
  ["M6", 129.224, 55.593],
  ["M6", 140.024, 55.593],
  ["M6", 150.824, 55.593],
  ["M6", 161.624, 55.593],
  ["M6", 10.424, 50.193],
  ["M6", 21.224, 50.193],
  ["M6", 32.024, 50.193],
  ["M6", 42.824, 50.193],
  ["M6", 53.624, 50.193],
  ["M6", 64.424, 50.193],
  ["M6", 75.224, 50.193],
  ["M6", 86.024, 50.193],
  ["M6", 96.824, 50.193],
  ["M6", 107.624, 50.193],
  ["M6", 118.424, 50.193],
  ["M6", 129.224, 50.193],
  ["M6", 140.024, 50.193],
  ["M6", 150.824, 50.193],
  ["M6", 161.624, 50.193],
  ["M6", 10.424, 44.793],
  ["M6", 21.224, 44.793],
  ["M6", 32.024, 44.793],
  ["M6", 42.824, 44.793],
  ["M6", 53.624, 44.793],
  ["M6", 64.424, 44.793],
  ["M6", 75.224, 44.793],
  ["M6", 86.024, 44.793],
  ["M6", 96.824, 44.793],
  ["M6", 107.624, 44.793],
  ["M6", 118.424, 44.793],
  ["M6", 129.224, 44.793],
  ["M6", 140.024, 44.793],
  ["M6", 150.824, 44.793],
  ["M6", 161.624, 44.793],
  ["M6", 10.424, 39.393],
  ["M6", 21.224, 39.393],
  ["M6", 32.024, 39.393],
  ["M6", 42.824, 39.393],
  ["M6", 53.624, 39.393],
  ["M6", 64.424, 39.393],
  ["M6", 75.224, 39.393],
  ["M6", 86.024, 39.393],
  ["M6", 96.824, 39.393],
  ["M6", 107.624, 39.393],
  ["M6", 118.424, 39.393],
  ["M6", 129.224, 39.393],
  ["M6", 140.024, 39.393],
  ["M6", 150.824, 39.393],
  ["M6", 161.624, 39.393],
  ["M6", 10.424, 33.993],
  ["M6", 21.224, 33.993],
  ["M6", 32.024, 33.993],
  ["M6", 42.824, 33.993],
  ["M6", 53.624, 33.993],
  ["M6", 64.424, 33.993],
  ["M6", 75.224, 33.993],
  ["M6", 86.024, 33.993],
  ["M6", 96.824, 33.993],
  ["M6", 107.624, 33.993],
  ["M6", 118.424, 33.993],
  ["M6", 129.224, 33.993],
  ["M6", 140.024, 33.993],
  ["M6", 150.824, 33.993],
  ["M6", 161.624, 33.993],
  ["M6", 10.424, 28.593],
  ["M6", 21.224, 28.593],
  ["M6", 32.024, 28.593],
  ["M6", 42.824, 28.593],
  ["M6", 53.624, 28.593],
  ["M6", 64.424, 28.593],
  ["M6", 75.224, 28.593],
  ["M6", 86.024, 28.593],
  ["M6", 96.824, 28.593],
  ["M6", 107.624, 28.593],
  ["M6", 118.424, 28.593],
  ["M6", 129.224, 28.593],
  ["M6", 140.024, 28.593],
  ["M6", 150.824, 28.593],
  ["M6", 161.624, 28.593],
  ["M6", 10.424, 23.193],
  ["M6", 21.224, 23.193],
  ["M6", 32.024, 23.193],
  ["M6", 42.824, 23.193],
  ["M6", 53.624, 23.193],
  ["M6", 64.424, 23.193],
  ["M6", 75.224, 23.193],
  ["M6", 86.024, 23.193],
  ["M6", 96.824, 23.193],
  ["M6", 107.624, 23.193],
  ["M6", 118.424, 23.193],
  ["M6", 129.224, 23.193],
  ["M6", 140.024, 23.193],
  ["M6", 150.824, 23.193],
  ["M6", 161.624, 23.193],
  ["M6", 10.424, 17.793],
  ["M6", 21.224, 17.793],
  ["M6", 32.024, 17.793],
  ["M6", 42.824, 17.793],
  ["M6", 53.624, 17.793],
  ["M6", 64.424, 17.793],
  ["M6", 75.224, 17.793],
  ["M6", 86.024, 17.793],
  ["M6", 96.824, 17.793],
  ["M6", 107.624, 17.793],
  ["M6", 118.424, 17.793],
  ["M6", 129.224, 17.793],
  ["M6", 140.024, 17.793],
  ["M6", 150.824, 17.793],
  ["M6", 161.624, 17.793],
  ["M6", 10.424, 12.393],
  ["M6", 21.224, 12.393],
  ["M6", 32.024, 12.393],
  ["M6", 42.824, 12.393],
  ["M6", 53.624, 12.393],
  ["M6", 64.424, 12.393],
  ["M6", 75.224, 12.393],
  ["M6", 86.024, 12.393],
  ["M6", 96.824, 12.393],
  ["M6", 107.624, 12.393],
  ["M6", 118.424, 12.393],
  ["M6", 129.224, 12.393],
  ["M6", 140.024, 12.393],
  ["M6", 150.824, 12.393],
  ["M6", 161.624, 12.393],
  ["M6", 10.424, 6.993],
  ["M6", 21.224, 6.993],
  ["M6", 32.024, 6.993],
  ["M6", 42.824, 6.993],
  ["M6", 53.624, 6.993],
  ["M6", 64.424, 6.993],
  ["M6", 75.224, 6.993],
  ["M6", 86.024, 6.993],
  ["M6", 96.824, 6.993],
  ["M6", 107.624, 6.993],
  ["M6", 118.424, 6.993],
  ["M6", 129.224, 6.993],
  ["M6", 140.024, 6.993],
  ["M6", 150.824, 6.993],
  ["M6", 161.624, 6.993],
  ["M6", 10.424, 1.593],
  ["M6", 21.224, 1.593],
  ["M6", 32.024, 1.593],
  ["M6", 42.824, 1.593],
  ["M6", 53.624, 1.593],
  ["M6", 64.424, 1.593],
  ["M6", 75.224, 1.593],
  ["M6", 86.024, 1.593],
  ["M6", 96.824, 1.593],
  ["M6", 107.624, 1.593],
  ["M6", 118.424, 1.593],
  ["M6", 129.224, 1.593],
  ["M6", 140.024, 1.593],
  ["M6", 150.824, 1.593],
  ["M6", 161.624, 1.593],
]
