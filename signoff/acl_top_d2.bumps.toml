# Written by flow/acl_top/bumps.py: points on the M9 straps under each pad.
[power]
sources.VDD = [["M9", 28.382, 5.025], ["M9", 28.382, 9.025], ["M9", 28.382, 13.025], ["M9", 28.382, 17.025], ["M9", 23.382, 5.025], ["M9", 23.382, 9.025], ["M9", 23.382, 13.025], ["M9", 23.382, 17.025], ["M9", 18.382, 5.025], ["M9", 18.382, 9.025], ["M9", 18.382, 13.025], ["M9", 18.382, 17.025], ["M9", 78.382, 5.025], ["M9", 78.382, 9.025], ["M9", 78.382, 13.025], ["M9", 78.382, 17.025], ["M9", 73.382, 5.025], ["M9", 73.382, 9.025], ["M9", 73.382, 13.025], ["M9", 73.382, 17.025], ["M9", 68.382, 5.025], ["M9", 68.382, 9.025], ["M9", 68.382, 13.025], ["M9", 68.382, 17.025], ["M9", 128.382, 5.025], ["M9", 128.382, 9.025], ["M9", 128.382, 13.025], ["M9", 128.382, 17.025], ["M9", 123.382, 5.025], ["M9", 123.382, 9.025], ["M9", 123.382, 13.025], ["M9", 123.382, 17.025], ["M9", 118.382, 5.025], ["M9", 118.382, 9.025], ["M9", 118.382, 13.025], ["M9", 118.382, 17.025], ["M9", 178.382, 5.025], ["M9", 178.382, 9.025], ["M9", 178.382, 13.025], ["M9", 178.382, 17.025], ["M9", 173.382, 5.025], ["M9", 173.382, 9.025], ["M9", 173.382, 13.025], ["M9", 173.382, 17.025], ["M9", 168.382, 5.025], ["M9", 168.382, 9.025], ["M9", 168.382, 13.025], ["M9", 168.382, 17.025], ["M9", 228.382, 5.025], ["M9", 228.382, 9.025], ["M9", 228.382, 13.025], ["M9", 228.382, 17.025], ["M9", 223.382, 5.025], ["M9", 223.382, 9.025], ["M9", 223.382, 13.025], ["M9", 223.382, 17.025], ["M9", 218.382, 5.025], ["M9", 218.382, 9.025], ["M9", 218.382, 13.025], ["M9", 218.382, 17.025], ["M9", 278.382, 5.025], ["M9", 278.382, 9.025], ["M9", 278.382, 13.025], ["M9", 278.382, 17.025], ["M9", 273.382, 5.025], ["M9", 273.382, 9.025], ["M9", 273.382, 13.025], ["M9", 273.382, 17.025], ["M9", 268.382, 5.025], ["M9", 268.382, 9.025], ["M9", 268.382, 13.025], ["M9", 268.382, 17.025], ["M9", 328.382, 5.025], ["M9", 328.382, 9.025], ["M9", 328.382, 13.025], ["M9", 328.382, 17.025], ["M9", 323.382, 5.025], ["M9", 323.382, 9.025], ["M9", 323.382, 13.025], ["M9", 323.382, 17.025], ["M9", 318.382, 5.025], ["M9", 318.382, 9.025], ["M9", 318.382, 13.025], ["M9", 318.382, 17.025], ["M9", 28.382, 55.025], ["M9", 28.382, 59.025], ["M9", 28.382, 63.025], ["M9", 28.382, 67.025], ["M9", 23.382, 55.025], ["M9", 23.382, 59.025], ["M9", 23.382, 63.025], ["M9", 23.382, 67.025], ["M9", 18.382, 55.025], ["M9", 18.382, 59.025], ["M9", 18.382, 63.025], ["M9", 18.382, 67.025], ["M9", 78.382, 55.025], ["M9", 78.382, 59.025], ["M9", 78.382, 63.025], ["M9", 78.382, 67.025], ["M9", 73.382, 55.025], ["M9", 73.382, 59.025], ["M9", 73.382, 63.025], ["M9", 73.382, 67.025], ["M9", 68.382, 55.025], ["M9", 68.382, 59.025], ["M9", 68.382, 63.025], ["M9", 68.382, 67.025], ["M9", 128.382, 55.025], ["M9", 128.382, 59.025], ["M9", 128.382, 63.025], ["M9", 128.382, 67.025], ["M9", 123.382, 55.025], ["M9", 123.382, 59.025], ["M9", 123.382, 63.025], ["M9", 123.382, 67.025], ["M9", 118.382, 55.025], ["M9", 118.382, 59.025], ["M9", 118.382, 63.025], ["M9", 118.382, 67.025], ["M9", 178.382, 55.025], ["M9", 178.382, 59.025], ["M9", 178.382, 63.025], ["M9", 178.382, 67.025], ["M9", 173.382, 55.025], ["M9", 173.382, 59.025], ["M9", 173.382, 63.025], ["M9", 173.382, 67.025], ["M9", 168.382, 55.025], ["M9", 168.382, 59.025], ["M9", 168.382, 63.025], ["M9", 168.382, 67.025], ["M9", 228.382, 55.025], ["M9", 228.382, 59.025], ["M9", 228.382, 63.025], ["M9", 228.382, 67.025], ["M9", 223.382, 55.025], ["M9", 223.382, 59.025], ["M9", 223.382, 63.025], ["M9", 223.382, 67.025], ["M9", 218.382, 55.025], ["M9", 218.382, 59.025], ["M9", 218.382, 63.025], ["M9", 218.382, 67.025], ["M9", 278.382, 55.025], ["M9", 278.382, 59.025], ["M9", 278.382, 63.025], ["M9", 278.382, 67.025], ["M9", 273.382, 55.025], ["M9", 273.382, 59.025], ["M9", 273.382, 63.025], ["M9", 273.382, 67.025], ["M9", 268.382, 55.025], ["M9", 268.382, 59.025], ["M9", 268.382, 63.025], ["M9", 268.382, 67.025], ["M9", 328.382, 55.025], ["M9", 328.382, 59.025], ["M9", 328.382, 63.025], ["M9", 328.382, 67.025], ["M9", 323.382, 55.025], ["M9", 323.382, 59.025], ["M9", 323.382, 63.025], ["M9", 323.382, 67.025], ["M9", 318.382, 55.025], ["M9", 318.382, 59.025], ["M9", 318.382, 63.025], ["M9", 318.382, 67.025], ["M9", 28.382, 105.025], ["M9", 28.382, 109.025], ["M9", 28.382, 113.025], ["M9", 28.382, 117.025], ["M9", 23.382, 105.025], ["M9", 23.382, 109.025], ["M9", 23.382, 113.025], ["M9", 23.382, 117.025], ["M9", 18.382, 105.025], ["M9", 18.382, 109.025], ["M9", 18.382, 113.025], ["M9", 18.382, 117.025], ["M9", 78.382, 105.025], ["M9", 78.382, 109.025], ["M9", 78.382, 113.025], ["M9", 78.382, 117.025], ["M9", 73.382, 105.025], ["M9", 73.382, 109.025], ["M9", 73.382, 113.025], ["M9", 73.382, 117.025], ["M9", 68.382, 105.025], ["M9", 68.382, 109.025], ["M9", 68.382, 113.025], ["M9", 68.382, 117.025], ["M9", 128.382, 105.025], ["M9", 128.382, 109.025], ["M9", 128.382, 113.025], ["M9", 128.382, 117.025], ["M9", 123.382, 105.025], ["M9", 123.382, 109.025], ["M9", 123.382, 113.025], ["M9", 123.382, 117.025], ["M9", 118.382, 105.025], ["M9", 118.382, 109.025], ["M9", 118.382, 113.025], ["M9", 118.382, 117.025], ["M9", 178.382, 105.025], ["M9", 178.382, 109.025], ["M9", 178.382, 113.025], ["M9", 178.382, 117.025], ["M9", 173.382, 105.025], ["M9", 173.382, 109.025], ["M9", 173.382, 113.025], ["M9", 173.382, 117.025], ["M9", 168.382, 105.025], ["M9", 168.382, 109.025], ["M9", 168.382, 113.025], ["M9", 168.382, 117.025], ["M9", 228.382, 105.025], ["M9", 228.382, 109.025], ["M9", 228.382, 113.025], ["M9", 228.382, 117.025], ["M9", 223.382, 105.025], ["M9", 223.382, 109.025], ["M9", 223.382, 113.025], ["M9", 223.382, 117.025], ["M9", 218.382, 105.025], ["M9", 218.382, 109.025], ["M9", 218.382, 113.025], ["M9", 218.382, 117.025], ["M9", 278.382, 105.025], ["M9", 278.382, 109.025], ["M9", 278.382, 113.025], ["M9", 278.382, 117.025], ["M9", 273.382, 105.025], ["M9", 273.382, 109.025], ["M9", 273.382, 113.025], ["M9", 273.382, 117.025], ["M9", 268.382, 105.025], ["M9", 268.382, 109.025], ["M9", 268.382, 113.025], ["M9", 268.382, 117.025], ["M9", 328.382, 105.025], ["M9", 328.382, 109.025], ["M9", 328.382, 113.025], ["M9", 328.382, 117.025], ["M9", 323.382, 105.025], ["M9", 323.382, 109.025], ["M9", 323.382, 113.025], ["M9", 323.382, 117.025], ["M9", 318.382, 105.025], ["M9", 318.382, 109.025], ["M9", 318.382, 113.025], ["M9", 318.382, 117.025], ["M9", 28.382, 155.025], ["M9", 28.382, 159.025], ["M9", 28.382, 163.025], ["M9", 28.382, 167.025], ["M9", 23.382, 155.025], ["M9", 23.382, 159.025], ["M9", 23.382, 163.025], ["M9", 23.382, 167.025], ["M9", 18.382, 155.025], ["M9", 18.382, 159.025], ["M9", 18.382, 163.025], ["M9", 18.382, 167.025], ["M9", 78.382, 155.025], ["M9", 78.382, 159.025], ["M9", 78.382, 163.025], ["M9", 78.382, 167.025], ["M9", 73.382, 155.025], ["M9", 73.382, 159.025], ["M9", 73.382, 163.025], ["M9", 73.382, 167.025], ["M9", 68.382, 155.025], ["M9", 68.382, 159.025], ["M9", 68.382, 163.025], ["M9", 68.382, 167.025], ["M9", 128.382, 155.025], ["M9", 128.382, 159.025], ["M9", 128.382, 163.025], ["M9", 128.382, 167.025], ["M9", 123.382, 155.025], ["M9", 123.382, 159.025], ["M9", 123.382, 163.025], ["M9", 123.382, 167.025], ["M9", 118.382, 155.025], ["M9", 118.382, 159.025], ["M9", 118.382, 163.025], ["M9", 118.382, 167.025], ["M9", 178.382, 155.025], ["M9", 178.382, 159.025], ["M9", 178.382, 163.025], ["M9", 178.382, 167.025], ["M9", 173.382, 155.025], ["M9", 173.382, 159.025], ["M9", 173.382, 163.025], ["M9", 173.382, 167.025], ["M9", 168.382, 155.025], ["M9", 168.382, 159.025], ["M9", 168.382, 163.025], ["M9", 168.382, 167.025], ["M9", 228.382, 155.025], ["M9", 228.382, 159.025], ["M9", 228.382, 163.025], ["M9", 228.382, 167.025], ["M9", 223.382, 155.025], ["M9", 223.382, 159.025], ["M9", 223.382, 163.025], ["M9", 223.382, 167.025], ["M9", 218.382, 155.025], ["M9", 218.382, 159.025], ["M9", 218.382, 163.025], ["M9", 218.382, 167.025], ["M9", 278.382, 155.025], ["M9", 278.382, 159.025], ["M9", 278.382, 163.025], ["M9", 278.382, 167.025], ["M9", 273.382, 155.025], ["M9", 273.382, 159.025], ["M9", 273.382, 163.025], ["M9", 273.382, 167.025], ["M9", 268.382, 155.025], ["M9", 268.382, 159.025], ["M9", 268.382, 163.025], ["M9", 268.382, 167.025], ["M9", 328.382, 155.025], ["M9", 328.382, 159.025], ["M9", 328.382, 163.025], ["M9", 328.382, 167.025], ["M9", 323.382, 155.025], ["M9", 323.382, 159.025], ["M9", 323.382, 163.025], ["M9", 323.382, 167.025], ["M9", 318.382, 155.025], ["M9", 318.382, 159.025], ["M9", 318.382, 163.025], ["M9", 318.382, 167.025], ["M9", 28.382, 205.025], ["M9", 28.382, 209.025], ["M9", 28.382, 213.025], ["M9", 28.382, 217.025], ["M9", 23.382, 205.025], ["M9", 23.382, 209.025], ["M9", 23.382, 213.025], ["M9", 23.382, 217.025], ["M9", 18.382, 205.025], ["M9", 18.382, 209.025], ["M9", 18.382, 213.025], ["M9", 18.382, 217.025], ["M9", 78.382, 205.025], ["M9", 78.382, 209.025], ["M9", 78.382, 213.025], ["M9", 78.382, 217.025], ["M9", 73.382, 205.025], ["M9", 73.382, 209.025], ["M9", 73.382, 213.025], ["M9", 73.382, 217.025], ["M9", 68.382, 205.025], ["M9", 68.382, 209.025], ["M9", 68.382, 213.025], ["M9", 68.382, 217.025], ["M9", 128.382, 205.025], ["M9", 128.382, 209.025], ["M9", 128.382, 213.025], ["M9", 128.382, 217.025], ["M9", 123.382, 205.025], ["M9", 123.382, 209.025], ["M9", 123.382, 213.025], ["M9", 123.382, 217.025], ["M9", 118.382, 205.025], ["M9", 118.382, 209.025], ["M9", 118.382, 213.025], ["M9", 118.382, 217.025], ["M9", 178.382, 205.025], ["M9", 178.382, 209.025], ["M9", 178.382, 213.025], ["M9", 178.382, 217.025], ["M9", 173.382, 205.025], ["M9", 173.382, 209.025], ["M9", 173.382, 213.025], ["M9", 173.382, 217.025], ["M9", 168.382, 205.025], ["M9", 168.382, 209.025], ["M9", 168.382, 213.025], ["M9", 168.382, 217.025], ["M9", 228.382, 205.025], ["M9", 228.382, 209.025], ["M9", 228.382, 213.025], ["M9", 228.382, 217.025], ["M9", 223.382, 205.025], ["M9", 223.382, 209.025], ["M9", 223.382, 213.025], ["M9", 223.382, 217.025], ["M9", 218.382, 205.025], ["M9", 218.382, 209.025], ["M9", 218.382, 213.025], ["M9", 218.382, 217.025], ["M9", 278.382, 205.025], ["M9", 278.382, 209.025], ["M9", 278.382, 213.025], ["M9", 278.382, 217.025], ["M9", 273.382, 205.025], ["M9", 273.382, 209.025], ["M9", 273.382, 213.025], ["M9", 273.382, 217.025], ["M9", 268.382, 205.025], ["M9", 268.382, 209.025], ["M9", 268.382, 213.025], ["M9", 268.382, 217.025], ["M9", 328.382, 205.025], ["M9", 328.382, 209.025], ["M9", 328.382, 213.025], ["M9", 328.382, 217.025], ["M9", 323.382, 205.025], ["M9", 323.382, 209.025], ["M9", 323.382, 213.025], ["M9", 323.382, 217.025], ["M9", 318.382, 205.025], ["M9", 318.382, 209.025], ["M9", 318.382, 213.025], ["M9", 318.382, 217.025]]
sources.VSS = [["M9", 50.882, 30.025], ["M9", 50.882, 34.025], ["M9", 50.882, 38.025], ["M9", 50.882, 42.025], ["M9", 45.882, 30.025], ["M9", 45.882, 34.025], ["M9", 45.882, 38.025], ["M9", 45.882, 42.025], ["M9", 40.882, 30.025], ["M9", 40.882, 34.025], ["M9", 40.882, 38.025], ["M9", 40.882, 42.025], ["M9", 100.882, 30.025], ["M9", 100.882, 34.025], ["M9", 100.882, 38.025], ["M9", 100.882, 42.025], ["M9", 95.882, 30.025], ["M9", 95.882, 34.025], ["M9", 95.882, 38.025], ["M9", 95.882, 42.025], ["M9", 90.882, 30.025], ["M9", 90.882, 34.025], ["M9", 90.882, 38.025], ["M9", 90.882, 42.025], ["M9", 150.882, 30.025], ["M9", 150.882, 34.025], ["M9", 150.882, 38.025], ["M9", 150.882, 42.025], ["M9", 145.882, 30.025], ["M9", 145.882, 34.025], ["M9", 145.882, 38.025], ["M9", 145.882, 42.025], ["M9", 140.882, 30.025], ["M9", 140.882, 34.025], ["M9", 140.882, 38.025], ["M9", 140.882, 42.025], ["M9", 200.882, 30.025], ["M9", 200.882, 34.025], ["M9", 200.882, 38.025], ["M9", 200.882, 42.025], ["M9", 195.882, 30.025], ["M9", 195.882, 34.025], ["M9", 195.882, 38.025], ["M9", 195.882, 42.025], ["M9", 190.882, 30.025], ["M9", 190.882, 34.025], ["M9", 190.882, 38.025], ["M9", 190.882, 42.025], ["M9", 250.882, 30.025], ["M9", 250.882, 34.025], ["M9", 250.882, 38.025], ["M9", 250.882, 42.025], ["M9", 245.882, 30.025], ["M9", 245.882, 34.025], ["M9", 245.882, 38.025], ["M9", 245.882, 42.025], ["M9", 240.882, 30.025], ["M9", 240.882, 34.025], ["M9", 240.882, 38.025], ["M9", 240.882, 42.025], ["M9", 300.882, 30.025], ["M9", 300.882, 34.025], ["M9", 300.882, 38.025], ["M9", 300.882, 42.025], ["M9", 295.882, 30.025], ["M9", 295.882, 34.025], ["M9", 295.882, 38.025], ["M9", 295.882, 42.025], ["M9", 290.882, 30.025], ["M9", 290.882, 34.025], ["M9", 290.882, 38.025], ["M9", 290.882, 42.025], ["M9", 350.882, 30.025], ["M9", 350.882, 34.025], ["M9", 350.882, 38.025], ["M9", 350.882, 42.025], ["M9", 345.882, 30.025], ["M9", 345.882, 34.025], ["M9", 345.882, 38.025], ["M9", 345.882, 42.025], ["M9", 340.882, 30.025], ["M9", 340.882, 34.025], ["M9", 340.882, 38.025], ["M9", 340.882, 42.025], ["M9", 50.882, 80.025], ["M9", 50.882, 84.025], ["M9", 50.882, 88.025], ["M9", 50.882, 92.025], ["M9", 45.882, 80.025], ["M9", 45.882, 84.025], ["M9", 45.882, 88.025], ["M9", 45.882, 92.025], ["M9", 40.882, 80.025], ["M9", 40.882, 84.025], ["M9", 40.882, 88.025], ["M9", 40.882, 92.025], ["M9", 100.882, 80.025], ["M9", 100.882, 84.025], ["M9", 100.882, 88.025], ["M9", 100.882, 92.025], ["M9", 95.882, 80.025], ["M9", 95.882, 84.025], ["M9", 95.882, 88.025], ["M9", 95.882, 92.025], ["M9", 90.882, 80.025], ["M9", 90.882, 84.025], ["M9", 90.882, 88.025], ["M9", 90.882, 92.025], ["M9", 150.882, 80.025], ["M9", 150.882, 84.025], ["M9", 150.882, 88.025], ["M9", 150.882, 92.025], ["M9", 145.882, 80.025], ["M9", 145.882, 84.025], ["M9", 145.882, 88.025], ["M9", 145.882, 92.025], ["M9", 140.882, 80.025], ["M9", 140.882, 84.025], ["M9", 140.882, 88.025], ["M9", 140.882, 92.025], ["M9", 200.882, 80.025], ["M9", 200.882, 84.025], ["M9", 200.882, 88.025], ["M9", 200.882, 92.025], ["M9", 195.882, 80.025], ["M9", 195.882, 84.025], ["M9", 195.882, 88.025], ["M9", 195.882, 92.025], ["M9", 190.882, 80.025], ["M9", 190.882, 84.025], ["M9", 190.882, 88.025], ["M9", 190.882, 92.025], ["M9", 250.882, 80.025], ["M9", 250.882, 84.025], ["M9", 250.882, 88.025], ["M9", 250.882, 92.025], ["M9", 245.882, 80.025], ["M9", 245.882, 84.025], ["M9", 245.882, 88.025], ["M9", 245.882, 92.025], ["M9", 240.882, 80.025], ["M9", 240.882, 84.025], ["M9", 240.882, 88.025], ["M9", 240.882, 92.025], ["M9", 300.882, 80.025], ["M9", 300.882, 84.025], ["M9", 300.882, 88.025], ["M9", 300.882, 92.025], ["M9", 295.882, 80.025], ["M9", 295.882, 84.025], ["M9", 295.882, 88.025], ["M9", 295.882, 92.025], ["M9", 290.882, 80.025], ["M9", 290.882, 84.025], ["M9", 290.882, 88.025], ["M9", 290.882, 92.025], ["M9", 350.882, 80.025], ["M9", 350.882, 84.025], ["M9", 350.882, 88.025], ["M9", 350.882, 92.025], ["M9", 345.882, 80.025], ["M9", 345.882, 84.025], ["M9", 345.882, 88.025], ["M9", 345.882, 92.025], ["M9", 340.882, 80.025], ["M9", 340.882, 84.025], ["M9", 340.882, 88.025], ["M9", 340.882, 92.025], ["M9", 50.882, 130.025], ["M9", 50.882, 134.025], ["M9", 50.882, 138.025], ["M9", 50.882, 142.025], ["M9", 45.882, 130.025], ["M9", 45.882, 134.025], ["M9", 45.882, 138.025], ["M9", 45.882, 142.025], ["M9", 40.882, 130.025], ["M9", 40.882, 134.025], ["M9", 40.882, 138.025], ["M9", 40.882, 142.025], ["M9", 100.882, 130.025], ["M9", 100.882, 134.025], ["M9", 100.882, 138.025], ["M9", 100.882, 142.025], ["M9", 95.882, 130.025], ["M9", 95.882, 134.025], ["M9", 95.882, 138.025], ["M9", 95.882, 142.025], ["M9", 90.882, 130.025], ["M9", 90.882, 134.025], ["M9", 90.882, 138.025], ["M9", 90.882, 142.025], ["M9", 150.882, 130.025], ["M9", 150.882, 134.025], ["M9", 150.882, 138.025], ["M9", 150.882, 142.025], ["M9", 145.882, 130.025], ["M9", 145.882, 134.025], ["M9", 145.882, 138.025], ["M9", 145.882, 142.025], ["M9", 140.882, 130.025], ["M9", 140.882, 134.025], ["M9", 140.882, 138.025], ["M9", 140.882, 142.025], ["M9", 200.882, 130.025], ["M9", 200.882, 134.025], ["M9", 200.882, 138.025], ["M9", 200.882, 142.025], ["M9", 195.882, 130.025], ["M9", 195.882, 134.025], ["M9", 195.882, 138.025], ["M9", 195.882, 142.025], ["M9", 190.882, 130.025], ["M9", 190.882, 134.025], ["M9", 190.882, 138.025], ["M9", 190.882, 142.025], ["M9", 250.882, 130.025], ["M9", 250.882, 134.025], ["M9", 250.882, 138.025], ["M9", 250.882, 142.025], ["M9", 245.882, 130.025], ["M9", 245.882, 134.025], ["M9", 245.882, 138.025], ["M9", 245.882, 142.025], ["M9", 240.882, 130.025], ["M9", 240.882, 134.025], ["M9", 240.882, 138.025], ["M9", 240.882, 142.025], ["M9", 300.882, 130.025], ["M9", 300.882, 134.025], ["M9", 300.882, 138.025], ["M9", 300.882, 142.025], ["M9", 295.882, 130.025], ["M9", 295.882, 134.025], ["M9", 295.882, 138.025], ["M9", 295.882, 142.025], ["M9", 290.882, 130.025], ["M9", 290.882, 134.025], ["M9", 290.882, 138.025], ["M9", 290.882, 142.025], ["M9", 350.882, 130.025], ["M9", 350.882, 134.025], ["M9", 350.882, 138.025], ["M9", 350.882, 142.025], ["M9", 345.882, 130.025], ["M9", 345.882, 134.025], ["M9", 345.882, 138.025], ["M9", 345.882, 142.025], ["M9", 340.882, 130.025], ["M9", 340.882, 134.025], ["M9", 340.882, 138.025], ["M9", 340.882, 142.025], ["M9", 50.882, 180.025], ["M9", 50.882, 184.025], ["M9", 50.882, 188.025], ["M9", 50.882, 192.025], ["M9", 45.882, 180.025], ["M9", 45.882, 184.025], ["M9", 45.882, 188.025], ["M9", 45.882, 192.025], ["M9", 40.882, 180.025], ["M9", 40.882, 184.025], ["M9", 40.882, 188.025], ["M9", 40.882, 192.025], ["M9", 100.882, 180.025], ["M9", 100.882, 184.025], ["M9", 100.882, 188.025], ["M9", 100.882, 192.025], ["M9", 95.882, 180.025], ["M9", 95.882, 184.025], ["M9", 95.882, 188.025], ["M9", 95.882, 192.025], ["M9", 90.882, 180.025], ["M9", 90.882, 184.025], ["M9", 90.882, 188.025], ["M9", 90.882, 192.025], ["M9", 150.882, 180.025], ["M9", 150.882, 184.025], ["M9", 150.882, 188.025], ["M9", 150.882, 192.025], ["M9", 145.882, 180.025], ["M9", 145.882, 184.025], ["M9", 145.882, 188.025], ["M9", 145.882, 192.025], ["M9", 140.882, 180.025], ["M9", 140.882, 184.025], ["M9", 140.882, 188.025], ["M9", 140.882, 192.025], ["M9", 200.882, 180.025], ["M9", 200.882, 184.025], ["M9", 200.882, 188.025], ["M9", 200.882, 192.025], ["M9", 195.882, 180.025], ["M9", 195.882, 184.025], ["M9", 195.882, 188.025], ["M9", 195.882, 192.025], ["M9", 190.882, 180.025], ["M9", 190.882, 184.025], ["M9", 190.882, 188.025], ["M9", 190.882, 192.025], ["M9", 250.882, 180.025], ["M9", 250.882, 184.025], ["M9", 250.882, 188.025], ["M9", 250.882, 192.025], ["M9", 245.882, 180.025], ["M9", 245.882, 184.025], ["M9", 245.882, 188.025], ["M9", 245.882, 192.025], ["M9", 240.882, 180.025], ["M9", 240.882, 184.025], ["M9", 240.882, 188.025], ["M9", 240.882, 192.025], ["M9", 300.882, 180.025], ["M9", 300.882, 184.025], ["M9", 300.882, 188.025], ["M9", 300.882, 192.025], ["M9", 295.882, 180.025], ["M9", 295.882, 184.025], ["M9", 295.882, 188.025], ["M9", 295.882, 192.025], ["M9", 290.882, 180.025], ["M9", 290.882, 184.025], ["M9", 290.882, 188.025], ["M9", 290.882, 192.025], ["M9", 350.882, 180.025], ["M9", 350.882, 184.025], ["M9", 350.882, 188.025], ["M9", 350.882, 192.025], ["M9", 345.882, 180.025], ["M9", 345.882, 184.025], ["M9", 345.882, 188.025], ["M9", 345.882, 192.025], ["M9", 340.882, 180.025], ["M9", 340.882, 184.025], ["M9", 340.882, 188.025], ["M9", 340.882, 192.025], ["M9", 50.882, 230.025], ["M9", 50.882, 234.025], ["M9", 50.882, 238.025], ["M9", 50.882, 242.025], ["M9", 45.882, 230.025], ["M9", 45.882, 234.025], ["M9", 45.882, 238.025], ["M9", 45.882, 242.025], ["M9", 40.882, 230.025], ["M9", 40.882, 234.025], ["M9", 40.882, 238.025], ["M9", 40.882, 242.025], ["M9", 100.882, 230.025], ["M9", 100.882, 234.025], ["M9", 100.882, 238.025], ["M9", 100.882, 242.025], ["M9", 95.882, 230.025], ["M9", 95.882, 234.025], ["M9", 95.882, 238.025], ["M9", 95.882, 242.025], ["M9", 90.882, 230.025], ["M9", 90.882, 234.025], ["M9", 90.882, 238.025], ["M9", 90.882, 242.025], ["M9", 150.882, 230.025], ["M9", 150.882, 234.025], ["M9", 150.882, 238.025], ["M9", 150.882, 242.025], ["M9", 145.882, 230.025], ["M9", 145.882, 234.025], ["M9", 145.882, 238.025], ["M9", 145.882, 242.025], ["M9", 140.882, 230.025], ["M9", 140.882, 234.025], ["M9", 140.882, 238.025], ["M9", 140.882, 242.025], ["M9", 200.882, 230.025], ["M9", 200.882, 234.025], ["M9", 200.882, 238.025], ["M9", 200.882, 242.025], ["M9", 195.882, 230.025], ["M9", 195.882, 234.025], ["M9", 195.882, 238.025], ["M9", 195.882, 242.025], ["M9", 190.882, 230.025], ["M9", 190.882, 234.025], ["M9", 190.882, 238.025], ["M9", 190.882, 242.025], ["M9", 250.882, 230.025], ["M9", 250.882, 234.025], ["M9", 250.882, 238.025], ["M9", 250.882, 242.025], ["M9", 245.882, 230.025], ["M9", 245.882, 234.025], ["M9", 245.882, 238.025], ["M9", 245.882, 242.025], ["M9", 240.882, 230.025], ["M9", 240.882, 234.025], ["M9", 240.882, 238.025], ["M9", 240.882, 242.025], ["M9", 300.882, 230.025], ["M9", 300.882, 234.025], ["M9", 300.882, 238.025], ["M9", 300.882, 242.025], ["M9", 295.882, 230.025], ["M9", 295.882, 234.025], ["M9", 295.882, 238.025], ["M9", 295.882, 242.025], ["M9", 290.882, 230.025], ["M9", 290.882, 234.025], ["M9", 290.882, 238.025], ["M9", 290.882, 242.025], ["M9", 350.882, 230.025], ["M9", 350.882, 234.025], ["M9", 350.882, 238.025], ["M9", 350.882, 242.025], ["M9", 345.882, 230.025], ["M9", 345.882, 234.025], ["M9", 345.882, 238.025], ["M9", 345.882, 242.025], ["M9", 340.882, 230.025], ["M9", 340.882, 234.025], ["M9", 340.882, 238.025], ["M9", 340.882, 242.025]]
