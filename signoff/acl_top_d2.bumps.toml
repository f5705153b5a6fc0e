# Written by flow/acl_top/bumps.py: points on the M9 straps under each pad.
[power]
sources.VDD = [["M9", 28.382, 4.215], ["M9", 28.382, 8.215], ["M9", 28.382, 12.215], ["M9", 28.382, 16.215], ["M9", 23.382, 4.215], ["M9", 23.382, 8.215], ["M9", 23.382, 12.215], ["M9", 23.382, 16.215], ["M9", 18.382, 4.215], ["M9", 18.382, 8.215], ["M9", 18.382, 12.215], ["M9", 18.382, 16.215], ["M9", 78.382, 4.215], ["M9", 78.382, 8.215], ["M9", 78.382, 12.215], ["M9", 78.382, 16.215], ["M9", 73.382, 4.215], ["M9", 73.382, 8.215], ["M9", 73.382, 12.215], ["M9", 73.382, 16.215], ["M9", 68.382, 4.215], ["M9", 68.382, 8.215], ["M9", 68.382, 12.215], ["M9", 68.382, 16.215], ["M9", 128.382, 4.215], ["M9", 128.382, 8.215], ["M9", 128.382, 12.215], ["M9", 128.382, 16.215], ["M9", 123.382, 4.215], ["M9", 123.382, 8.215], ["M9", 123.382, 12.215], ["M9", 123.382, 16.215], ["M9", 118.382, 4.215], ["M9", 118.382, 8.215], ["M9", 118.382, 12.215], ["M9", 118.382, 16.215], ["M9", 178.382, 4.215], ["M9", 178.382, 8.215], ["M9", 178.382, 12.215], ["M9", 178.382, 16.215], ["M9", 173.382, 4.215], ["M9", 173.382, 8.215], ["M9", 173.382, 12.215], ["M9", 173.382, 16.215], ["M9", 168.382, 4.215], ["M9", 168.382, 8.215], ["M9", 168.382, 12.215], ["M9", 168.382, 16.215], ["M9", 228.382, 4.215], ["M9", 228.382, 8.215], ["M9", 228.382, 12.215], ["M9", 228.382, 16.215], ["M9", 223.382, 4.215], ["M9", 223.382, 8.215], ["M9", 223.382, 12.215], ["M9", 223.382, 16.215], ["M9", 218.382, 4.215], ["M9", 218.382, 8.215], ["M9", 218.382, 12.215], ["M9", 218.382, 16.215], ["M9", 278.382, 4.215], ["M9", 278.382, 8.215], ["M9", 278.382, 12.215], ["M9", 278.382, 16.215], ["M9", 273.382, 4.215], ["M9", 273.382, 8.215], ["M9", 273.382, 12.215], ["M9", 273.382, 16.215], ["M9", 268.382, 4.215], ["M9", 268.382, 8.215], ["M9", 268.382, 12.215], ["M9", 268.382, 16.215], ["M9", 328.382, 4.215], ["M9", 328.382, 8.215], ["M9", 328.382, 12.215], ["M9", 328.382, 16.215], ["M9", 323.382, 4.215], ["M9", 323.382, 8.215], ["M9", 323.382, 12.215], ["M9", 323.382, 16.215], ["M9", 318.382, 4.215], ["M9", 318.382, 8.215], ["M9", 318.382, 12.215], ["M9", 318.382, 16.215], ["M9", 28.382, 54.215], ["M9", 28.382, 58.215], ["M9", 28.382, 62.215], ["M9", 28.382, 66.215], ["M9", 23.382, 54.215], ["M9", 23.382, 58.215], ["M9", 23.382, 62.215], ["M9", 23.382, 66.215], ["M9", 18.382, 54.215], ["M9", 18.382, 58.215], ["M9", 18.382, 62.215], ["M9", 18.382, 66.215], ["M9", 78.382, 54.215], ["M9", 78.382, 58.215], ["M9", 78.382, 62.215], ["M9", 78.382, 66.215], ["M9", 73.382, 54.215], ["M9", 73.382, 58.215], ["M9", 73.382, 62.215], ["M9", 73.382, 66.215], ["M9", 68.382, 54.215], ["M9", 68.382, 58.215], ["M9", 68.382, 62.215], ["M9", 68.382, 66.215], ["M9", 128.382, 54.215], ["M9", 128.382, 58.215], ["M9", 128.382, 62.215], ["M9", 128.382, 66.215], ["M9", 123.382, 54.215], ["M9", 123.382, 58.215], ["M9", 123.382, 62.215], ["M9", 123.382, 66.215], ["M9", 118.382, 54.215], ["M9", 118.382, 58.215], ["M9", 118.382, 62.215], ["M9", 118.382, 66.215], ["M9", 178.382, 54.215], ["M9", 178.382, 58.215], ["M9", 178.382, 62.215], ["M9", 178.382, 66.215], ["M9", 173.382, 54.215], ["M9", 173.382, 58.215], ["M9", 173.382, 62.215], ["M9", 173.382, 66.215], ["M9", 168.382, 54.215], ["M9", 168.382, 58.215], ["M9", 168.382, 62.215], ["M9", 168.382, 66.215], ["M9", 228.382, 54.215], ["M9", 228.382, 58.215], ["M9", 228.382, 62.215], ["M9", 228.382, 66.215], ["M9", 223.382, 54.215], ["M9", 223.382, 58.215], ["M9", 223.382, 62.215], ["M9", 223.382, 66.215], ["M9", 218.382, 54.215], ["M9", 218.382, 58.215], ["M9", 218.382, 62.215], ["M9", 218.382, 66.215], ["M9", 278.382, 54.215], ["M9", 278.382, 58.215], ["M9", 278.382, 62.215], ["M9", 278.382, 66.215], ["M9", 273.382, 54.215], ["M9", 273.382, 58.215], ["M9", 273.382, 62.215], ["M9", 273.382, 66.215], ["M9", 268.382, 54.215], ["M9", 268.382, 58.215], ["M9", 268.382, 62.215], ["M9", 268.382, 66.215], ["M9", 328.382, 54.215], ["M9", 328.382, 58.215], ["M9", 328.382, 62.215], ["M9", 328.382, 66.215], ["M9", 323.382, 54.215], ["M9", 323.382, 58.215], ["M9", 323.382, 62.215], ["M9", 323.382, 66.215], ["M9", 318.382, 54.215], ["M9", 318.382, 58.215], ["M9", 318.382, 62.215], ["M9", 318.382, 66.215], ["M9", 28.382, 104.215], ["M9", 28.382, 108.215], ["M9", 28.382, 112.215], ["M9", 28.382, 116.215], ["M9", 23.382, 104.215], ["M9", 23.382, 108.215], ["M9", 23.382, 112.215], ["M9", 23.382, 116.215], ["M9", 18.382, 104.215], ["M9", 18.382, 108.215], ["M9", 18.382, 112.215], ["M9", 18.382, 116.215], ["M9", 78.382, 104.215], ["M9", 78.382, 108.215], ["M9", 78.382, 112.215], ["M9", 78.382, 116.215], ["M9", 73.382, 104.215], ["M9", 73.382, 108.215], ["M9", 73.382, 112.215], ["M9", 73.382, 116.215], ["M9", 68.382, 104.215], ["M9", 68.382, 108.215], ["M9", 68.382, 112.215], ["M9", 68.382, 116.215], ["M9", 128.382, 104.215], ["M9", 128.382, 108.215], ["M9", 128.382, 112.215], ["M9", 128.382, 116.215], ["M9", 123.382, 104.215], ["M9", 123.382, 108.215], ["M9", 123.382, 112.215], ["M9", 123.382, 116.215], ["M9", 118.382, 104.215], ["M9", 118.382, 108.215], ["M9", 118.382, 112.215], ["M9", 118.382, 116.215], ["M9", 178.382, 104.215], ["M9", 178.382, 108.215], ["M9", 178.382, 112.215], ["M9", 178.382, 116.215], ["M9", 173.382, 104.215], ["M9", 173.382, 108.215], ["M9", 173.382, 112.215], ["M9", 173.382, 116.215], ["M9", 168.382, 104.215], ["M9", 168.382, 108.215], ["M9", 168.382, 112.215], ["M9", 168.382, 116.215], ["M9", 228.382, 104.215], ["M9", 228.382, 108.215], ["M9", 228.382, 112.215], ["M9", 228.382, 116.215], ["M9", 223.382, 104.215], ["M9", 223.382, 108.215], ["M9", 223.382, 112.215], ["M9", 223.382, 116.215], ["M9", 218.382, 104.215], ["M9", 218.382, 108.215], ["M9", 218.382, 112.215], ["M9", 218.382, 116.215], ["M9", 278.382, 104.215], ["M9", 278.382, 108.215], ["M9", 278.382, 112.215], ["M9", 278.382, 116.215], ["M9", 273.382, 104.215], ["M9", 273.382, 108.215], ["M9", 273.382, 112.215], ["M9", 273.382, 116.215], ["M9", 268.382, 104.215], ["M9", 268.382, 108.215], ["M9", 268.382, 112.215], ["M9", 268.382, 116.215], ["M9", 328.382, 104.215], ["M9", 328.382, 108.215], ["M9", 328.382, 112.215], ["M9", 328.382, 116.215], ["M9", 323.382, 104.215], ["M9", 323.382, 108.215], ["M9", 323.382, 112.215], ["M9", 323.382, 116.215], ["M9", 318.382, 104.215], ["M9", 318.382, 108.215], ["M9", 318.382, 112.215], ["M9", 318.382, 116.215], ["M9", 28.382, 154.215], ["M9", 28.382, 158.215], ["M9", 28.382, 162.215], ["M9", 28.382, 166.215], ["M9", 23.382, 154.215], ["M9", 23.382, 158.215], ["M9", 23.382, 162.215], ["M9", 23.382, 166.215], ["M9", 18.382, 154.215], ["M9", 18.382, 158.215], ["M9", 18.382, 162.215], ["M9", 18.382, 166.215], ["M9", 78.382, 154.215], ["M9", 78.382, 158.215], ["M9", 78.382, 162.215], ["M9", 78.382, 166.215], ["M9", 73.382, 154.215], ["M9", 73.382, 158.215], ["M9", 73.382, 162.215], ["M9", 73.382, 166.215], ["M9", 68.382, 154.215], ["M9", 68.382, 158.215], ["M9", 68.382, 162.215], ["M9", 68.382, 166.215], ["M9", 128.382, 154.215], ["M9", 128.382, 158.215], ["M9", 128.382, 162.215], ["M9", 128.382, 166.215], ["M9", 123.382, 154.215], ["M9", 123.382, 158.215], ["M9", 123.382, 162.215], ["M9", 123.382, 166.215], ["M9", 118.382, 154.215], ["M9", 118.382, 158.215], ["M9", 118.382, 162.215], ["M9", 118.382, 166.215], ["M9", 178.382, 154.215], ["M9", 178.382, 158.215], ["M9", 178.382, 162.215], ["M9", 178.382, 166.215], ["M9", 173.382, 154.215], ["M9", 173.382, 158.215], ["M9", 173.382, 162.215], ["M9", 173.382, 166.215], ["M9", 168.382, 154.215], ["M9", 168.382, 158.215], ["M9", 168.382, 162.215], ["M9", 168.382, 166.215], ["M9", 228.382, 154.215], ["M9", 228.382, 158.215], ["M9", 228.382, 162.215], ["M9", 228.382, 166.215], ["M9", 223.382, 154.215], ["M9", 223.382, 158.215], ["M9", 223.382, 162.215], ["M9", 223.382, 166.215], ["M9", 218.382, 154.215], ["M9", 218.382, 158.215], ["M9", 218.382, 162.215], ["M9", 218.382, 166.215], ["M9", 278.382, 154.215], ["M9", 278.382, 158.215], ["M9", 278.382, 162.215], ["M9", 278.382, 166.215], ["M9", 273.382, 154.215], ["M9", 273.382, 158.215], ["M9", 273.382, 162.215], ["M9", 273.382, 166.215], ["M9", 268.382, 154.215], ["M9", 268.382, 158.215], ["M9", 268.382, 162.215], ["M9", 268.382, 166.215], ["M9", 328.382, 154.215], ["M9", 328.382, 158.215], ["M9", 328.382, 162.215], ["M9", 328.382, 166.215], ["M9", 323.382, 154.215], ["M9", 323.382, 158.215], ["M9", 323.382, 162.215], ["M9", 323.382, 166.215], ["M9", 318.382, 154.215], ["M9", 318.382, 158.215], ["M9", 318.382, 162.215], ["M9", 318.382, 166.215], ["M9", 28.382, 204.215], ["M9", 28.382, 208.215], ["M9", 28.382, 212.215], ["M9", 28.382, 216.215], ["M9", 23.382, 204.215], ["M9", 23.382, 208.215], ["M9", 23.382, 212.215], ["M9", 23.382, 216.215], ["M9", 18.382, 204.215], ["M9", 18.382, 208.215], ["M9", 18.382, 212.215], ["M9", 18.382, 216.215], ["M9", 78.382, 204.215], ["M9", 78.382, 208.215], ["M9", 78.382, 212.215], ["M9", 78.382, 216.215], ["M9", 73.382, 204.215], ["M9", 73.382, 208.215], ["M9", 73.382, 212.215], ["M9", 73.382, 216.215], ["M9", 68.382, 204.215], ["M9", 68.382, 208.215], ["M9", 68.382, 212.215], ["M9", 68.382, 216.215], ["M9", 128.382, 204.215], ["M9", 128.382, 208.215], ["M9", 128.382, 212.215], ["M9", 128.382, 216.215], ["M9", 123.382, 204.215], ["M9", 123.382, 208.215], ["M9", 123.382, 212.215], ["M9", 123.382, 216.215], ["M9", 118.382, 204.215], ["M9", 118.382, 208.215], ["M9", 118.382, 212.215], ["M9", 118.382, 216.215], ["M9", 178.382, 204.215], ["M9", 178.382, 208.215], ["M9", 178.382, 212.215], ["M9", 178.382, 216.215], ["M9", 173.382, 204.215], ["M9", 173.382, 208.215], ["M9", 173.382, 212.215], ["M9", 173.382, 216.215], ["M9", 168.382, 204.215], ["M9", 168.382, 208.215], ["M9", 168.382, 212.215], ["M9", 168.382, 216.215], ["M9", 228.382, 204.215], ["M9", 228.382, 208.215], ["M9", 228.382, 212.215], ["M9", 228.382, 216.215], ["M9", 223.382, 204.215], ["M9", 223.382, 208.215], ["M9", 223.382, 212.215], ["M9", 223.382, 216.215], ["M9", 218.382, 204.215], ["M9", 218.382, 208.215], ["M9", 218.382, 212.215], ["M9", 218.382, 216.215], ["M9", 278.382, 204.215], ["M9", 278.382, 208.215], ["M9", 278.382, 212.215], ["M9", 278.382, 216.215], ["M9", 273.382, 204.215], ["M9", 273.382, 208.215], ["M9", 273.382, 212.215], ["M9", 273.382, 216.215], ["M9", 268.382, 204.215], ["M9", 268.382, 208.215], ["M9", 268.382, 212.215], ["M9", 268.382, 216.215], ["M9", 328.382, 204.215], ["M9", 328.382, 208.215], ["M9", 328.382, 212.215], ["M9", 328.382, 216.215], ["M9", 323.382, 204.215], ["M9", 323.382, 208.215], ["M9", 323.382, 212.215], ["M9", 323.382, 216.215], ["M9", 318.382, 204.215], ["M9", 318.382, 208.215], ["M9", 318.382, 212.215], ["M9", 318.382, 216.215]]
sources.VSS = [["M9", 50.882, 29.215], ["M9", 50.882, 33.215], ["M9", 50.882, 37.215], ["M9", 50.882, 41.215], ["M9", 45.882, 29.215], ["M9", 45.882, 33.215], ["M9", 45.882, 37.215], ["M9", 45.882, 41.215], ["M9", 40.882, 29.215], ["M9", 40.882, 33.215], ["M9", 40.882, 37.215], ["M9", 40.882, 41.215], ["M9", 100.882, 29.215], ["M9", 100.882, 33.215], ["M9", 100.882, 37.215], ["M9", 100.882, 41.215], ["M9", 95.882, 29.215], ["M9", 95.882, 33.215], ["M9", 95.882, 37.215], ["M9", 95.882, 41.215], ["M9", 90.882, 29.215], ["M9", 90.882, 33.215], ["M9", 90.882, 37.215], ["M9", 90.882, 41.215], ["M9", 150.882, 29.215], ["M9", 150.882, 33.215], ["M9", 150.882, 37.215], ["M9", 150.882, 41.215], ["M9", 145.882, 29.215], ["M9", 145.882, 33.215], ["M9", 145.882, 37.215], ["M9", 145.882, 41.215], ["M9", 140.882, 29.215], ["M9", 140.882, 33.215], ["M9", 140.882, 37.215], ["M9", 140.882, 41.215], ["M9", 200.882, 29.215], ["M9", 200.882, 33.215], ["M9", 200.882, 37.215], ["M9", 200.882, 41.215], ["M9", 195.882, 29.215], ["M9", 195.882, 33.215], ["M9", 195.882, 37.215], ["M9", 195.882, 41.215], ["M9", 190.882, 29.215], ["M9", 190.882, 33.215], ["M9", 190.882, 37.215], ["M9", 190.882, 41.215], ["M9", 250.882, 29.215], ["M9", 250.882, 33.215], ["M9", 250.882, 37.215], ["M9", 250.882, 41.215], ["M9", 245.882, 29.215], ["M9", 245.882, 33.215], ["M9", 245.882, 37.215], ["M9", 245.882, 41.215], ["M9", 240.882, 29.215], ["M9", 240.882, 33.215], ["M9", 240.882, 37.215], ["M9", 240.882, 41.215], ["M9", 300.882, 29.215], ["M9", 300.882, 33.215], ["M9", 300.882, 37.215], ["M9", 300.882, 41.215], ["M9", 295.882, 29.215], ["M9", 295.882, 33.215], ["M9", 295.882, 37.215], ["M9", 295.882, 41.215], ["M9", 290.882, 29.215], ["M9", 290.882, 33.215], ["M9", 290.882, 37.215], ["M9", 290.882, 41.215], ["M9", 350.882, 29.215], ["M9", 350.882, 33.215], ["M9", 350.882, 37.215], ["M9", 350.882, 41.215], ["M9", 345.882, 29.215], ["M9", 345.882, 33.215], ["M9", 345.882, 37.215], ["M9", 345.882, 41.215], ["M9", 340.882, 29.215], ["M9", 340.882, 33.215], ["M9", 340.882, 37.215], ["M9", 340.882, 41.215], ["M9", 50.882, 79.215], ["M9", 50.882, 83.215], ["M9", 50.882, 87.215], ["M9", 50.882, 91.215], ["M9", 45.882, 79.215], ["M9", 45.882, 83.215], ["M9", 45.882, 87.215], ["M9", 45.882, 91.215], ["M9", 40.882, 79.215], ["M9", 40.882, 83.215], ["M9", 40.882, 87.215], ["M9", 40.882, 91.215], ["M9", 100.882, 79.215], ["M9", 100.882, 83.215], ["M9", 100.882, 87.215], ["M9", 100.882, 91.215], ["M9", 95.882, 79.215], ["M9", 95.882, 83.215], ["M9", 95.882, 87.215], ["M9", 95.882, 91.215], ["M9", 90.882, 79.215], ["M9", 90.882, 83.215], ["M9", 90.882, 87.215], ["M9", 90.882, 91.215], ["M9", 150.882, 79.215], ["M9", 150.882, 83.215], ["M9", 150.882, 87.215], ["M9", 150.882, 91.215], ["M9", 145.882, 79.215], ["M9", 145.882, 83.215], ["M9", 145.882, 87.215], ["M9", 145.882, 91.215], ["M9", 140.882, 79.215], ["M9", 140.882, 83.215], ["M9", 140.882, 87.215], ["M9", 140.882, 91.215], ["M9", 200.882, 79.215], ["M9", 200.882, 83.215], ["M9", 200.882, 87.215], ["M9", 200.882, 91.215], ["M9", 195.882, 79.215], ["M9", 195.882, 83.215], ["M9", 195.882, 87.215], ["M9", 195.882, 91.215], ["M9", 190.882, 79.215], ["M9", 190.882, 83.215], ["M9", 190.882, 87.215], ["M9", 190.882, 91.215], ["M9", 250.882, 79.215], ["M9", 250.882, 83.215], ["M9", 250.882, 87.215], ["M9", 250.882, 91.215], ["M9", 245.882, 79.215], ["M9", 245.882, 83.215], ["M9", 245.882, 87.215], ["M9", 245.882, 91.215], ["M9", 240.882, 79.215], ["M9", 240.882, 83.215], ["M9", 240.882, 87.215], ["M9", 240.882, 91.215], ["M9", 300.882, 79.215], ["M9", 300.882, 83.215], ["M9", 300.882, 87.215], ["M9", 300.882, 91.215], ["M9", 295.882, 79.215], ["M9", 295.882, 83.215], ["M9", 295.882, 87.215], ["M9", 295.882, 91.215], ["M9", 290.882, 79.215], ["M9", 290.882, 83.215], ["M9", 290.882, 87.215], ["M9", 290.882, 91.215], ["M9", 350.882, 79.215], ["M9", 350.882, 83.215], ["M9", 350.882, 87.215], ["M9", 350.882, 91.215], ["M9", 345.882, 79.215], ["M9", 345.882, 83.215], ["M9", 345.882, 87.215], ["M9", 345.882, 91.215], ["M9", 340.882, 79.215], ["M9", 340.882, 83.215], ["M9", 340.882, 87.215], ["M9", 340.882, 91.215], ["M9", 50.882, 129.215], ["M9", 50.882, 133.215], ["M9", 50.882, 137.215], ["M9", 50.882, 141.215], ["M9", 45.882, 129.215], ["M9", 45.882, 133.215], ["M9", 45.882, 137.215], ["M9", 45.882, 141.215], ["M9", 40.882, 129.215], ["M9", 40.882, 133.215], ["M9", 40.882, 137.215], ["M9", 40.882, 141.215], ["M9", 100.882, 129.215], ["M9", 100.882, 133.215], ["M9", 100.882, 137.215], ["M9", 100.882, 141.215], ["M9", 95.882, 129.215], ["M9", 95.882, 133.215], ["M9", 95.882, 137.215], ["M9", 95.882, 141.215], ["M9", 90.882, 129.215], ["M9", 90.882, 133.215], ["M9", 90.882, 137.215], ["M9", 90.882, 141.215], ["M9", 150.882, 129.215], ["M9", 150.882, 133.215], ["M9", 150.882, 137.215], ["M9", 150.882, 141.215], ["M9", 145.882, 129.215], ["M9", 145.882, 133.215], ["M9", 145.882, 137.215], ["M9", 145.882, 141.215], ["M9", 140.882, 129.215], ["M9", 140.882, 133.215], ["M9", 140.882, 137.215], ["M9", 140.882, 141.215], ["M9", 200.882, 129.215], ["M9", 200.882, 133.215], ["M9", 200.882, 137.215], ["M9", 200.882, 141.215], ["M9", 195.882, 129.215], ["M9", 195.882, 133.215], ["M9", 195.882, 137.215], ["M9", 195.882, 141.215], ["M9", 190.882, 129.215], ["M9", 190.882, 133.215], ["M9", 190.882, 137.215], ["M9", 190.882, 141.215], ["M9", 250.882, 129.215], ["M9", 250.882, 133.215], ["M9", 250.882, 137.215], ["M9", 250.882, 141.215], ["M9", 245.882, 129.215], ["M9", 245.882, 133.215], ["M9", 245.882, 137.215], ["M9", 245.882, 141.215], ["M9", 240.882, 129.215], ["M9", 240.882, 133.215], ["M9", 240.882, 137.215], ["M9", 240.882, 141.215], ["M9", 300.882, 129.215], ["M9", 300.882, 133.215], ["M9", 300.882, 137.215], ["M9", 300.882, 141.215], ["M9", 295.882, 129.215], ["M9", 295.882, 133.215], ["M9", 295.882, 137.215], ["M9", 295.882, 141.215], ["M9", 290.882, 129.215], ["M9", 290.882, 133.215], ["M9", 290.882, 137.215], ["M9", 290.882, 141.215], ["M9", 350.882, 129.215], ["M9", 350.882, 133.215], ["M9", 350.882, 137.215], ["M9", 350.882, 141.215], ["M9", 345.882, 129.215], ["M9", 345.882, 133.215], ["M9", 345.882, 137.215], ["M9", 345.882, 141.215], ["M9", 340.882, 129.215], ["M9", 340.882, 133.215], ["M9", 340.882, 137.215], ["M9", 340.882, 141.215], ["M9", 50.882, 179.215], ["M9", 50.882, 183.215], ["M9", 50.882, 187.215], ["M9", 50.882, 191.215], ["M9", 45.882, 179.215], ["M9", 45.882, 183.215], ["M9", 45.882, 187.215], ["M9", 45.882, 191.215], ["M9", 40.882, 179.215], ["M9", 40.882, 183.215], ["M9", 40.882, 187.215], ["M9", 40.882, 191.215], ["M9", 100.882, 179.215], ["M9", 100.882, 183.215], ["M9", 100.882, 187.215], ["M9", 100.882, 191.215], ["M9", 95.882, 179.215], ["M9", 95.882, 183.215], ["M9", 95.882, 187.215], ["M9", 95.882, 191.215], ["M9", 90.882, 179.215], ["M9", 90.882, 183.215], ["M9", 90.882, 187.215], ["M9", 90.882, 191.215], ["M9", 150.882, 179.215], ["M9", 150.882, 183.215], ["M9", 150.882, 187.215], ["M9", 150.882, 191.215], ["M9", 145.882, 179.215], ["M9", 145.882, 183.215], ["M9", 145.882, 187.215], ["M9", 145.882, 191.215], ["M9", 140.882, 179.215], ["M9", 140.882, 183.215], ["M9", 140.882, 187.215], ["M9", 140.882, 191.215], ["M9", 200.882, 179.215], ["M9", 200.882, 183.215], ["M9", 200.882, 187.215], ["M9", 200.882, 191.215], ["M9", 195.882, 179.215], ["M9", 195.882, 183.215], ["M9", 195.882, 187.215], ["M9", 195.882, 191.215], ["M9", 190.882, 179.215], ["M9", 190.882, 183.215], ["M9", 190.882, 187.215], ["M9", 190.882, 191.215], ["M9", 250.882, 179.215], ["M9", 250.882, 183.215], ["M9", 250.882, 187.215], ["M9", 250.882, 191.215], ["M9", 245.882, 179.215], ["M9", 245.882, 183.215], ["M9", 245.882, 187.215], ["M9", 245.882, 191.215], ["M9", 240.882, 179.215], ["M9", 240.882, 183.215], ["M9", 240.882, 187.215], ["M9", 240.882, 191.215], ["M9", 300.882, 179.215], ["M9", 300.882, 183.215], ["M9", 300.882, 187.215], ["M9", 300.882, 191.215], ["M9", 295.882, 179.215], ["M9", 295.882, 183.215], ["M9", 295.882, 187.215], ["M9", 295.882, 191.215], ["M9", 290.882, 179.215], ["M9", 290.882, 183.215], ["M9", 290.882, 187.215], ["M9", 290.882, 191.215], ["M9", 350.882, 179.215], ["M9", 350.882, 183.215], ["M9", 350.882, 187.215], ["M9", 350.882, 191.215], ["M9", 345.882, 179.215], ["M9", 345.882, 183.215], ["M9", 345.882, 187.215], ["M9", 345.882, 191.215], ["M9", 340.882, 179.215], ["M9", 340.882, 183.215], ["M9", 340.882, 187.215], ["M9", 340.882, 191.215], ["M9", 50.882, 229.215], ["M9", 50.882, 233.215], ["M9", 50.882, 237.215], ["M9", 50.882, 241.215], ["M9", 45.882, 229.215], ["M9", 45.882, 233.215], ["M9", 45.882, 237.215], ["M9", 45.882, 241.215], ["M9", 40.882, 229.215], ["M9", 40.882, 233.215], ["M9", 40.882, 237.215], ["M9", 40.882, 241.215], ["M9", 100.882, 229.215], ["M9", 100.882, 233.215], ["M9", 100.882, 237.215], ["M9", 100.882, 241.215], ["M9", 95.882, 229.215], ["M9", 95.882, 233.215], ["M9", 95.882, 237.215], ["M9", 95.882, 241.215], ["M9", 90.882, 229.215], ["M9", 90.882, 233.215], ["M9", 90.882, 237.215], ["M9", 90.882, 241.215], ["M9", 150.882, 229.215], ["M9", 150.882, 233.215], ["M9", 150.882, 237.215], ["M9", 150.882, 241.215], ["M9", 145.882, 229.215], ["M9", 145.882, 233.215], ["M9", 145.882, 237.215], ["M9", 145.882, 241.215], ["M9", 140.882, 229.215], ["M9", 140.882, 233.215], ["M9", 140.882, 237.215], ["M9", 140.882, 241.215], ["M9", 200.882, 229.215], ["M9", 200.882, 233.215], ["M9", 200.882, 237.215], ["M9", 200.882, 241.215], ["M9", 195.882, 229.215], ["M9", 195.882, 233.215], ["M9", 195.882, 237.215], ["M9", 195.882, 241.215], ["M9", 190.882, 229.215], ["M9", 190.882, 233.215], ["M9", 190.882, 237.215], ["M9", 190.882, 241.215], ["M9", 250.882, 229.215], ["M9", 250.882, 233.215], ["M9", 250.882, 237.215], ["M9", 250.882, 241.215], ["M9", 245.882, 229.215], ["M9", 245.882, 233.215], ["M9", 245.882, 237.215], ["M9", 245.882, 241.215], ["M9", 240.882, 229.215], ["M9", 240.882, 233.215], ["M9", 240.882, 237.215], ["M9", 240.882, 241.215], ["M9", 300.882, 229.215], ["M9", 300.882, 233.215], ["M9", 300.882, 237.215], ["M9", 300.882, 241.215], ["M9", 295.882, 229.215], ["M9", 295.882, 233.215], ["M9", 295.882, 237.215], ["M9", 295.882, 241.215], ["M9", 290.882, 229.215], ["M9", 290.882, 233.215], ["M9", 290.882, 237.215], ["M9", 290.882, 241.215], ["M9", 350.882, 229.215], ["M9", 350.882, 233.215], ["M9", 350.882, 237.215], ["M9", 350.882, 241.215], ["M9", 345.882, 229.215], ["M9", 345.882, 233.215], ["M9", 345.882, 237.215], ["M9", 345.882, 241.215], ["M9", 340.882, 229.215], ["M9", 340.882, 233.215], ["M9", 340.882, 237.215], ["M9", 340.882, 241.215]]
