# Written by flow/acl_top/bumps.py: points on the M9 straps under each pad.
[power]
sources.VDD = [["M9", 28.382, 22.575], ["M9", 28.382, 26.575], ["M9", 28.382, 30.575], ["M9", 28.382, 34.575], ["M9", 23.382, 22.575], ["M9", 23.382, 26.575], ["M9", 23.382, 30.575], ["M9", 23.382, 34.575], ["M9", 18.382, 22.575], ["M9", 18.382, 26.575], ["M9", 18.382, 30.575], ["M9", 18.382, 34.575], ["M9", 78.382, 22.575], ["M9", 78.382, 26.575], ["M9", 78.382, 30.575], ["M9", 78.382, 34.575], ["M9", 73.382, 22.575], ["M9", 73.382, 26.575], ["M9", 73.382, 30.575], ["M9", 73.382, 34.575], ["M9", 68.382, 22.575], ["M9", 68.382, 26.575], ["M9", 68.382, 30.575], ["M9", 68.382, 34.575], ["M9", 128.382, 22.575], ["M9", 128.382, 26.575], ["M9", 128.382, 30.575], ["M9", 128.382, 34.575], ["M9", 123.382, 22.575], ["M9", 123.382, 26.575], ["M9", 123.382, 30.575], ["M9", 123.382, 34.575], ["M9", 118.382, 22.575], ["M9", 118.382, 26.575], ["M9", 118.382, 30.575], ["M9", 118.382, 34.575], ["M9", 178.382, 22.575], ["M9", 178.382, 26.575], ["M9", 178.382, 30.575], ["M9", 178.382, 34.575], ["M9", 173.382, 22.575], ["M9", 173.382, 26.575], ["M9", 173.382, 30.575], ["M9", 173.382, 34.575], ["M9", 168.382, 22.575], ["M9", 168.382, 26.575], ["M9", 168.382, 30.575], ["M9", 168.382, 34.575], ["M9", 228.382, 22.575], ["M9", 228.382, 26.575], ["M9", 228.382, 30.575], ["M9", 228.382, 34.575], ["M9", 223.382, 22.575], ["M9", 223.382, 26.575], ["M9", 223.382, 30.575], ["M9", 223.382, 34.575], ["M9", 218.382, 22.575], ["M9", 218.382, 26.575], ["M9", 218.382, 30.575], ["M9", 218.382, 34.575], ["M9", 278.382, 22.575], ["M9", 278.382, 26.575], ["M9", 278.382, 30.575], ["M9", 278.382, 34.575], ["M9", 273.382, 22.575], ["M9", 273.382, 26.575], ["M9", 273.382, 30.575], ["M9", 273.382, 34.575], ["M9", 268.382, 22.575], ["M9", 268.382, 26.575], ["M9", 268.382, 30.575], ["M9", 268.382, 34.575], ["M9", 328.382, 22.575], ["M9", 328.382, 26.575], ["M9", 328.382, 30.575], ["M9", 328.382, 34.575], ["M9", 323.382, 22.575], ["M9", 323.382, 26.575], ["M9", 323.382, 30.575], ["M9", 323.382, 34.575], ["M9", 318.382, 22.575], ["M9", 318.382, 26.575], ["M9", 318.382, 30.575], ["M9", 318.382, 34.575], ["M9", 378.382, 22.575], ["M9", 378.382, 26.575], ["M9", 378.382, 30.575], ["M9", 378.382, 34.575], ["M9", 373.382, 22.575], ["M9", 373.382, 26.575], ["M9", 373.382, 30.575], ["M9", 373.382, 34.575], ["M9", 368.382, 22.575], ["M9", 368.382, 26.575], ["M9", 368.382, 30.575], ["M9", 368.382, 34.575], ["M9", 28.382, 72.575], ["M9", 28.382, 76.575], ["M9", 28.382, 80.575], ["M9", 28.382, 84.575], ["M9", 23.382, 72.575], ["M9", 23.382, 76.575], ["M9", 23.382, 80.575], ["M9", 23.382, 84.575], ["M9", 18.382, 72.575], ["M9", 18.382, 76.575], ["M9", 18.382, 80.575], ["M9", 18.382, 84.575], ["M9", 78.382, 72.575], ["M9", 78.382, 76.575], ["M9", 78.382, 80.575], ["M9", 78.382, 84.575], ["M9", 73.382, 72.575], ["M9", 73.382, 76.575], ["M9", 73.382, 80.575], ["M9", 73.382, 84.575], ["M9", 68.382, 72.575], ["M9", 68.382, 76.575], ["M9", 68.382, 80.575], ["M9", 68.382, 84.575], ["M9", 128.382, 72.575], ["M9", 128.382, 76.575], ["M9", 128.382, 80.575], ["M9", 128.382, 84.575], ["M9", 123.382, 72.575], ["M9", 123.382, 76.575], ["M9", 123.382, 80.575], ["M9", 123.382, 84.575], ["M9", 118.382, 72.575], ["M9", 118.382, 76.575], ["M9", 118.382, 80.575], ["M9", 118.382, 84.575], ["M9", 178.382, 72.575], ["M9", 178.382, 76.575], ["M9", 178.382, 80.575], ["M9", 178.382, 84.575], ["M9", 173.382, 72.575], ["M9", 173.382, 76.575], ["M9", 173.382, 80.575], ["M9", 173.382, 84.575], ["M9", 168.382, 72.575], ["M9", 168.382, 76.575], ["M9", 168.382, 80.575], ["M9", 168.382, 84.575], ["M9", 228.382, 72.575], ["M9", 228.382, 76.575], ["M9", 228.382, 80.575], ["M9", 228.382, 84.575], ["M9", 223.382, 72.575], ["M9", 223.382, 76.575], ["M9", 223.382, 80.575], ["M9", 223.382, 84.575], ["M9", 218.382, 72.575], ["M9", 218.382, 76.575], ["M9", 218.382, 80.575], ["M9", 218.382, 84.575], ["M9", 278.382, 72.575], ["M9", 278.382, 76.575], ["M9", 278.382, 80.575], ["M9", 278.382, 84.575], ["M9", 273.382, 72.575], ["M9", 273.382, 76.575], ["M9", 273.382, 80.575], ["M9", 273.382, 84.575], ["M9", 268.382, 72.575], ["M9", 268.382, 76.575], ["M9", 268.382, 80.575], ["M9", 268.382, 84.575], ["M9", 328.382, 72.575], ["M9", 328.382, 76.575], ["M9", 328.382, 80.575], ["M9", 328.382, 84.575], ["M9", 323.382, 72.575], ["M9", 323.382, 76.575], ["M9", 323.382, 80.575], ["M9", 323.382, 84.575], ["M9", 318.382, 72.575], ["M9", 318.382, 76.575], ["M9", 318.382, 80.575], ["M9", 318.382, 84.575], ["M9", 378.382, 72.575], ["M9", 378.382, 76.575], ["M9", 378.382, 80.575], ["M9", 378.382, 84.575], ["M9", 373.382, 72.575], ["M9", 373.382, 76.575], ["M9", 373.382, 80.575], ["M9", 373.382, 84.575], ["M9", 368.382, 72.575], ["M9", 368.382, 76.575], ["M9", 368.382, 80.575], ["M9", 368.382, 84.575], ["M9", 28.382, 122.575], ["M9", 28.382, 126.575], ["M9", 28.382, 130.575], ["M9", 28.382, 134.575], ["M9", 23.382, 122.575], ["M9", 23.382, 126.575], ["M9", 23.382, 130.575], ["M9", 23.382, 134.575], ["M9", 18.382, 122.575], ["M9", 18.382, 126.575], ["M9", 18.382, 130.575], ["M9", 18.382, 134.575], ["M9", 78.382, 122.575], ["M9", 78.382, 126.575], ["M9", 78.382, 130.575], ["M9", 78.382, 134.575], ["M9", 73.382, 122.575], ["M9", 73.382, 126.575], ["M9", 73.382, 130.575], ["M9", 73.382, 134.575], ["M9", 68.382, 122.575], ["M9", 68.382, 126.575], ["M9", 68.382, 130.575], ["M9", 68.382, 134.575], ["M9", 128.382, 122.575], ["M9", 128.382, 126.575], ["M9", 128.382, 130.575], ["M9", 128.382, 134.575], ["M9", 123.382, 122.575], ["M9", 123.382, 126.575], ["M9", 123.382, 130.575], ["M9", 123.382, 134.575], ["M9", 118.382, 122.575], ["M9", 118.382, 126.575], ["M9", 118.382, 130.575], ["M9", 118.382, 134.575], ["M9", 178.382, 122.575], ["M9", 178.382, 126.575], ["M9", 178.382, 130.575], ["M9", 178.382, 134.575], ["M9", 173.382, 122.575], ["M9", 173.382, 126.575], ["M9", 173.382, 130.575], ["M9", 173.382, 134.575], ["M9", 168.382, 122.575], ["M9", 168.382, 126.575], ["M9", 168.382, 130.575], ["M9", 168.382, 134.575], ["M9", 228.382, 122.575], ["M9", 228.382, 126.575], ["M9", 228.382, 130.575], ["M9", 228.382, 134.575], ["M9", 223.382, 122.575], ["M9", 223.382, 126.575], ["M9", 223.382, 130.575], ["M9", 223.382, 134.575], ["M9", 218.382, 122.575], ["M9", 218.382, 126.575], ["M9", 218.382, 130.575], ["M9", 218.382, 134.575], ["M9", 278.382, 122.575], ["M9", 278.382, 126.575], ["M9", 278.382, 130.575], ["M9", 278.382, 134.575], ["M9", 273.382, 122.575], ["M9", 273.382, 126.575], ["M9", 273.382, 130.575], ["M9", 273.382, 134.575], ["M9", 268.382, 122.575], ["M9", 268.382, 126.575], ["M9", 268.382, 130.575], ["M9", 268.382, 134.575], ["M9", 328.382, 122.575], ["M9", 328.382, 126.575], ["M9", 328.382, 130.575], ["M9", 328.382, 134.575], ["M9", 323.382, 122.575], ["M9", 323.382, 126.575], ["M9", 323.382, 130.575], ["M9", 323.382, 134.575], ["M9", 318.382, 122.575], ["M9", 318.382, 126.575], ["M9", 318.382, 130.575], ["M9", 318.382, 134.575], ["M9", 378.382, 122.575], ["M9", 378.382, 126.575], ["M9", 378.382, 130.575], ["M9", 378.382, 134.575], ["M9", 373.382, 122.575], ["M9", 373.382, 126.575], ["M9", 373.382, 130.575], ["M9", 373.382, 134.575], ["M9", 368.382, 122.575], ["M9", 368.382, 126.575], ["M9", 368.382, 130.575], ["M9", 368.382, 134.575], ["M9", 28.382, 172.575], ["M9", 28.382, 176.575], ["M9", 28.382, 180.575], ["M9", 28.382, 184.575], ["M9", 23.382, 172.575], ["M9", 23.382, 176.575], ["M9", 23.382, 180.575], ["M9", 23.382, 184.575], ["M9", 18.382, 172.575], ["M9", 18.382, 176.575], ["M9", 18.382, 180.575], ["M9", 18.382, 184.575], ["M9", 78.382, 172.575], ["M9", 78.382, 176.575], ["M9", 78.382, 180.575], ["M9", 78.382, 184.575], ["M9", 73.382, 172.575], ["M9", 73.382, 176.575], ["M9", 73.382, 180.575], ["M9", 73.382, 184.575], ["M9", 68.382, 172.575], ["M9", 68.382, 176.575], ["M9", 68.382, 180.575], ["M9", 68.382, 184.575], ["M9", 128.382, 172.575], ["M9", 128.382, 176.575], ["M9", 128.382, 180.575], ["M9", 128.382, 184.575], ["M9", 123.382, 172.575], ["M9", 123.382, 176.575], ["M9", 123.382, 180.575], ["M9", 123.382, 184.575], ["M9", 118.382, 172.575], ["M9", 118.382, 176.575], ["M9", 118.382, 180.575], ["M9", 118.382, 184.575], ["M9", 178.382, 172.575], ["M9", 178.382, 176.575], ["M9", 178.382, 180.575], ["M9", 178.382, 184.575], ["M9", 173.382, 172.575], ["M9", 173.382, 176.575], ["M9", 173.382, 180.575], ["M9", 173.382, 184.575], ["M9", 168.382, 172.575], ["M9", 168.382, 176.575], ["M9", 168.382, 180.575], ["M9", 168.382, 184.575], ["M9", 228.382, 172.575], ["M9", 228.382, 176.575], ["M9", 228.382, 180.575], ["M9", 228.382, 184.575], ["M9", 223.382, 172.575], ["M9", 223.382, 176.575], ["M9", 223.382, 180.575], ["M9", 223.382, 184.575], ["M9", 218.382, 172.575], ["M9", 218.382, 176.575], ["M9", 218.382, 180.575], ["M9", 218.382, 184.575], ["M9", 278.382, 172.575], ["M9", 278.382, 176.575], ["M9", 278.382, 180.575], ["M9", 278.382, 184.575], ["M9", 273.382, 172.575], ["M9", 273.382, 176.575], ["M9", 273.382, 180.575], ["M9", 273.382, 184.575], ["M9", 268.382, 172.575], ["M9", 268.382, 176.575], ["M9", 268.382, 180.575], ["M9", 268.382, 184.575], ["M9", 328.382, 172.575], ["M9", 328.382, 176.575], ["M9", 328.382, 180.575], ["M9", 328.382, 184.575], ["M9", 323.382, 172.575], ["M9", 323.382, 176.575], ["M9", 323.382, 180.575], ["M9", 323.382, 184.575], ["M9", 318.382, 172.575], ["M9", 318.382, 176.575], ["M9", 318.382, 180.575], ["M9", 318.382, 184.575], ["M9", 378.382, 172.575], ["M9", 378.382, 176.575], ["M9", 378.382, 180.575], ["M9", 378.382, 184.575], ["M9", 373.382, 172.575], ["M9", 373.382, 176.575], ["M9", 373.382, 180.575], ["M9", 373.382, 184.575], ["M9", 368.382, 172.575], ["M9", 368.382, 176.575], ["M9", 368.382, 180.575], ["M9", 368.382, 184.575], ["M9", 28.382, 222.575], ["M9", 28.382, 226.575], ["M9", 28.382, 230.575], ["M9", 28.382, 234.575], ["M9", 23.382, 222.575], ["M9", 23.382, 226.575], ["M9", 23.382, 230.575], ["M9", 23.382, 234.575], ["M9", 18.382, 222.575], ["M9", 18.382, 226.575], ["M9", 18.382, 230.575], ["M9", 18.382, 234.575], ["M9", 78.382, 222.575], ["M9", 78.382, 226.575], ["M9", 78.382, 230.575], ["M9", 78.382, 234.575], ["M9", 73.382, 222.575], ["M9", 73.382, 226.575], ["M9", 73.382, 230.575], ["M9", 73.382, 234.575], ["M9", 68.382, 222.575], ["M9", 68.382, 226.575], ["M9", 68.382, 230.575], ["M9", 68.382, 234.575], ["M9", 128.382, 222.575], ["M9", 128.382, 226.575], ["M9", 128.382, 230.575], ["M9", 128.382, 234.575], ["M9", 123.382, 222.575], ["M9", 123.382, 226.575], ["M9", 123.382, 230.575], ["M9", 123.382, 234.575], ["M9", 118.382, 222.575], ["M9", 118.382, 226.575], ["M9", 118.382, 230.575], ["M9", 118.382, 234.575], ["M9", 178.382, 222.575], ["M9", 178.382, 226.575], ["M9", 178.382, 230.575], ["M9", 178.382, 234.575], ["M9", 173.382, 222.575], ["M9", 173.382, 226.575], ["M9", 173.382, 230.575], ["M9", 173.382, 234.575], ["M9", 168.382, 222.575], ["M9", 168.382, 226.575], ["M9", 168.382, 230.575], ["M9", 168.382, 234.575], ["M9", 228.382, 222.575], ["M9", 228.382, 226.575], ["M9", 228.382, 230.575], ["M9", 228.382, 234.575], ["M9", 223.382, 222.575], ["M9", 223.382, 226.575], ["M9", 223.382, 230.575], ["M9", 223.382, 234.575], ["M9", 218.382, 222.575], ["M9", 218.382, 226.575], ["M9", 218.382, 230.575], ["M9", 218.382, 234.575], ["M9", 278.382, 222.575], ["M9", 278.382, 226.575], ["M9", 278.382, 230.575], ["M9", 278.382, 234.575], ["M9", 273.382, 222.575], ["M9", 273.382, 226.575], ["M9", 273.382, 230.575], ["M9", 273.382, 234.575], ["M9", 268.382, 222.575], ["M9", 268.382, 226.575], ["M9", 268.382, 230.575], ["M9", 268.382, 234.575], ["M9", 328.382, 222.575], ["M9", 328.382, 226.575], ["M9", 328.382, 230.575], ["M9", 328.382, 234.575], ["M9", 323.382, 222.575], ["M9", 323.382, 226.575], ["M9", 323.382, 230.575], ["M9", 323.382, 234.575], ["M9", 318.382, 222.575], ["M9", 318.382, 226.575], ["M9", 318.382, 230.575], ["M9", 318.382, 234.575], ["M9", 378.382, 222.575], ["M9", 378.382, 226.575], ["M9", 378.382, 230.575], ["M9", 378.382, 234.575], ["M9", 373.382, 222.575], ["M9", 373.382, 226.575], ["M9", 373.382, 230.575], ["M9", 373.382, 234.575], ["M9", 368.382, 222.575], ["M9", 368.382, 226.575], ["M9", 368.382, 230.575], ["M9", 368.382, 234.575]]
sources.VSS = [["M9", 55.882, 47.575], ["M9", 55.882, 51.575], ["M9", 55.882, 55.575], ["M9", 55.882, 59.575], ["M9", 50.882, 47.575], ["M9", 50.882, 51.575], ["M9", 50.882, 55.575], ["M9", 50.882, 59.575], ["M9", 45.882, 47.575], ["M9", 45.882, 51.575], ["M9", 45.882, 55.575], ["M9", 45.882, 59.575], ["M9", 105.882, 47.575], ["M9", 105.882, 51.575], ["M9", 105.882, 55.575], ["M9", 105.882, 59.575], ["M9", 100.882, 47.575], ["M9", 100.882, 51.575], ["M9", 100.882, 55.575], ["M9", 100.882, 59.575], ["M9", 95.882, 47.575], ["M9", 95.882, 51.575], ["M9", 95.882, 55.575], ["M9", 95.882, 59.575], ["M9", 155.882, 47.575], ["M9", 155.882, 51.575], ["M9", 155.882, 55.575], ["M9", 155.882, 59.575], ["M9", 150.882, 47.575], ["M9", 150.882, 51.575], ["M9", 150.882, 55.575], ["M9", 150.882, 59.575], ["M9", 145.882, 47.575], ["M9", 145.882, 51.575], ["M9", 145.882, 55.575], ["M9", 145.882, 59.575], ["M9", 205.882, 47.575], ["M9", 205.882, 51.575], ["M9", 205.882, 55.575], ["M9", 205.882, 59.575], ["M9", 200.882, 47.575], ["M9", 200.882, 51.575], ["M9", 200.882, 55.575], ["M9", 200.882, 59.575], ["M9", 195.882, 47.575], ["M9", 195.882, 51.575], ["M9", 195.882, 55.575], ["M9", 195.882, 59.575], ["M9", 255.882, 47.575], ["M9", 255.882, 51.575], ["M9", 255.882, 55.575], ["M9", 255.882, 59.575], ["M9", 250.882, 47.575], ["M9", 250.882, 51.575], ["M9", 250.882, 55.575], ["M9", 250.882, 59.575], ["M9", 245.882, 47.575], ["M9", 245.882, 51.575], ["M9", 245.882, 55.575], ["M9", 245.882, 59.575], ["M9", 305.882, 47.575], ["M9", 305.882, 51.575], ["M9", 305.882, 55.575], ["M9", 305.882, 59.575], ["M9", 300.882, 47.575], ["M9", 300.882, 51.575], ["M9", 300.882, 55.575], ["M9", 300.882, 59.575], ["M9", 295.882, 47.575], ["M9", 295.882, 51.575], ["M9", 295.882, 55.575], ["M9", 295.882, 59.575], ["M9", 355.882, 47.575], ["M9", 355.882, 51.575], ["M9", 355.882, 55.575], ["M9", 355.882, 59.575], ["M9", 350.882, 47.575], ["M9", 350.882, 51.575], ["M9", 350.882, 55.575], ["M9", 350.882, 59.575], ["M9", 345.882, 47.575], ["M9", 345.882, 51.575], ["M9", 345.882, 55.575], ["M9", 345.882, 59.575], ["M9", 405.882, 47.575], ["M9", 405.882, 51.575], ["M9", 405.882, 55.575], ["M9", 405.882, 59.575], ["M9", 400.882, 47.575], ["M9", 400.882, 51.575], ["M9", 400.882, 55.575], ["M9", 400.882, 59.575], ["M9", 395.882, 47.575], ["M9", 395.882, 51.575], ["M9", 395.882, 55.575], ["M9", 395.882, 59.575], ["M9", 55.882, 97.575], ["M9", 55.882, 101.575], ["M9", 55.882, 105.575], ["M9", 55.882, 109.575], ["M9", 50.882, 97.575], ["M9", 50.882, 101.575], ["M9", 50.882, 105.575], ["M9", 50.882, 109.575], ["M9", 45.882, 97.575], ["M9", 45.882, 101.575], ["M9", 45.882, 105.575], ["M9", 45.882, 109.575], ["M9", 105.882, 97.575], ["M9", 105.882, 101.575], ["M9", 105.882, 105.575], ["M9", 105.882, 109.575], ["M9", 100.882, 97.575], ["M9", 100.882, 101.575], ["M9", 100.882, 105.575], ["M9", 100.882, 109.575], ["M9", 95.882, 97.575], ["M9", 95.882, 101.575], ["M9", 95.882, 105.575], ["M9", 95.882, 109.575], ["M9", 155.882, 97.575], ["M9", 155.882, 101.575], ["M9", 155.882, 105.575], ["M9", 155.882, 109.575], ["M9", 150.882, 97.575], ["M9", 150.882, 101.575], ["M9", 150.882, 105.575], ["M9", 150.882, 109.575], ["M9", 145.882, 97.575], ["M9", 145.882, 101.575], ["M9", 145.882, 105.575], ["M9", 145.882, 109.575], ["M9", 205.882, 97.575], ["M9", 205.882, 101.575], ["M9", 205.882, 105.575], ["M9", 205.882, 109.575], ["M9", 200.882, 97.575], ["M9", 200.882, 101.575], ["M9", 200.882, 105.575], ["M9", 200.882, 109.575], ["M9", 195.882, 97.575], ["M9", 195.882, 101.575], ["M9", 195.882, 105.575], ["M9", 195.882, 109.575], ["M9", 255.882, 97.575], ["M9", 255.882, 101.575], ["M9", 255.882, 105.575], ["M9", 255.882, 109.575], ["M9", 250.882, 97.575], ["M9", 250.882, 101.575], ["M9", 250.882, 105.575], ["M9", 250.882, 109.575], ["M9", 245.882, 97.575], ["M9", 245.882, 101.575], ["M9", 245.882, 105.575], ["M9", 245.882, 109.575], ["M9", 305.882, 97.575], ["M9", 305.882, 101.575], ["M9", 305.882, 105.575], ["M9", 305.882, 109.575], ["M9", 300.882, 97.575], ["M9", 300.882, 101.575], ["M9", 300.882, 105.575], ["M9", 300.882, 109.575], ["M9", 295.882, 97.575], ["M9", 295.882, 101.575], ["M9", 295.882, 105.575], ["M9", 295.882, 109.575], ["M9", 355.882, 97.575], ["M9", 355.882, 101.575], ["M9", 355.882, 105.575], ["M9", 355.882, 109.575], ["M9", 350.882, 97.575], ["M9", 350.882, 101.575], ["M9", 350.882, 105.575], ["M9", 350.882, 109.575], ["M9", 345.882, 97.575], ["M9", 345.882, 101.575], ["M9", 345.882, 105.575], ["M9", 345.882, 109.575], ["M9", 405.882, 97.575], ["M9", 405.882, 101.575], ["M9", 405.882, 105.575], ["M9", 405.882, 109.575], ["M9", 400.882, 97.575], ["M9", 400.882, 101.575], ["M9", 400.882, 105.575], ["M9", 400.882, 109.575], ["M9", 395.882, 97.575], ["M9", 395.882, 101.575], ["M9", 395.882, 105.575], ["M9", 395.882, 109.575], ["M9", 55.882, 147.575], ["M9", 55.882, 151.575], ["M9", 55.882, 155.575], ["M9", 55.882, 159.575], ["M9", 50.882, 147.575], ["M9", 50.882, 151.575], ["M9", 50.882, 155.575], ["M9", 50.882, 159.575], ["M9", 45.882, 147.575], ["M9", 45.882, 151.575], ["M9", 45.882, 155.575], ["M9", 45.882, 159.575], ["M9", 105.882, 147.575], ["M9", 105.882, 151.575], ["M9", 105.882, 155.575], ["M9", 105.882, 159.575], ["M9", 100.882, 147.575], ["M9", 100.882, 151.575], ["M9", 100.882, 155.575], ["M9", 100.882, 159.575], ["M9", 95.882, 147.575], ["M9", 95.882, 151.575], ["M9", 95.882, 155.575], ["M9", 95.882, 159.575], ["M9", 155.882, 147.575], ["M9", 155.882, 151.575], ["M9", 155.882, 155.575], ["M9", 155.882, 159.575], ["M9", 150.882, 147.575], ["M9", 150.882, 151.575], ["M9", 150.882, 155.575], ["M9", 150.882, 159.575], ["M9", 145.882, 147.575], ["M9", 145.882, 151.575], ["M9", 145.882, 155.575], ["M9", 145.882, 159.575], ["M9", 205.882, 147.575], ["M9", 205.882, 151.575], ["M9", 205.882, 155.575], ["M9", 205.882, 159.575], ["M9", 200.882, 147.575], ["M9", 200.882, 151.575], ["M9", 200.882, 155.575], ["M9", 200.882, 159.575], ["M9", 195.882, 147.575], ["M9", 195.882, 151.575], ["M9", 195.882, 155.575], ["M9", 195.882, 159.575], ["M9", 255.882, 147.575], ["M9", 255.882, 151.575], ["M9", 255.882, 155.575], ["M9", 255.882, 159.575], ["M9", 250.882, 147.575], ["M9", 250.882, 151.575], ["M9", 250.882, 155.575], ["M9", 250.882, 159.575], ["M9", 245.882, 147.575], ["M9", 245.882, 151.575], ["M9", 245.882, 155.575], ["M9", 245.882, 159.575], ["M9", 305.882, 147.575], ["M9", 305.882, 151.575], ["M9", 305.882, 155.575], ["M9", 305.882, 159.575], ["M9", 300.882, 147.575], ["M9", 300.882, 151.575], ["M9", 300.882, 155.575], ["M9", 300.882, 159.575], ["M9", 295.882, 147.575], ["M9", 295.882, 151.575], ["M9", 295.882, 155.575], ["M9", 295.882, 159.575], ["M9", 355.882, 147.575], ["M9", 355.882, 151.575], ["M9", 355.882, 155.575], ["M9", 355.882, 159.575], ["M9", 350.882, 147.575], ["M9", 350.882, 151.575], ["M9", 350.882, 155.575], ["M9", 350.882, 159.575], ["M9", 345.882, 147.575], ["M9", 345.882, 151.575], ["M9", 345.882, 155.575], ["M9", 345.882, 159.575], ["M9", 405.882, 147.575], ["M9", 405.882, 151.575], ["M9", 405.882, 155.575], ["M9", 405.882, 159.575], ["M9", 400.882, 147.575], ["M9", 400.882, 151.575], ["M9", 400.882, 155.575], ["M9", 400.882, 159.575], ["M9", 395.882, 147.575], ["M9", 395.882, 151.575], ["M9", 395.882, 155.575], ["M9", 395.882, 159.575], ["M9", 55.882, 197.575], ["M9", 55.882, 201.575], ["M9", 55.882, 205.575], ["M9", 55.882, 209.575], ["M9", 50.882, 197.575], ["M9", 50.882, 201.575], ["M9", 50.882, 205.575], ["M9", 50.882, 209.575], ["M9", 45.882, 197.575], ["M9", 45.882, 201.575], ["M9", 45.882, 205.575], ["M9", 45.882, 209.575], ["M9", 105.882, 197.575], ["M9", 105.882, 201.575], ["M9", 105.882, 205.575], ["M9", 105.882, 209.575], ["M9", 100.882, 197.575], ["M9", 100.882, 201.575], ["M9", 100.882, 205.575], ["M9", 100.882, 209.575], ["M9", 95.882, 197.575], ["M9", 95.882, 201.575], ["M9", 95.882, 205.575], ["M9", 95.882, 209.575], ["M9", 155.882, 197.575], ["M9", 155.882, 201.575], ["M9", 155.882, 205.575], ["M9", 155.882, 209.575], ["M9", 150.882, 197.575], ["M9", 150.882, 201.575], ["M9", 150.882, 205.575], ["M9", 150.882, 209.575], ["M9", 145.882, 197.575], ["M9", 145.882, 201.575], ["M9", 145.882, 205.575], ["M9", 145.882, 209.575], ["M9", 205.882, 197.575], ["M9", 205.882, 201.575], ["M9", 205.882, 205.575], ["M9", 205.882, 209.575], ["M9", 200.882, 197.575], ["M9", 200.882, 201.575], ["M9", 200.882, 205.575], ["M9", 200.882, 209.575], ["M9", 195.882, 197.575], ["M9", 195.882, 201.575], ["M9", 195.882, 205.575], ["M9", 195.882, 209.575], ["M9", 255.882, 197.575], ["M9", 255.882, 201.575], ["M9", 255.882, 205.575], ["M9", 255.882, 209.575], ["M9", 250.882, 197.575], ["M9", 250.882, 201.575], ["M9", 250.882, 205.575], ["M9", 250.882, 209.575], ["M9", 245.882, 197.575], ["M9", 245.882, 201.575], ["M9", 245.882, 205.575], ["M9", 245.882, 209.575], ["M9", 305.882, 197.575], ["M9", 305.882, 201.575], ["M9", 305.882, 205.575], ["M9", 305.882, 209.575], ["M9", 300.882, 197.575], ["M9", 300.882, 201.575], ["M9", 300.882, 205.575], ["M9", 300.882, 209.575], ["M9", 295.882, 197.575], ["M9", 295.882, 201.575], ["M9", 295.882, 205.575], ["M9", 295.882, 209.575], ["M9", 355.882, 197.575], ["M9", 355.882, 201.575], ["M9", 355.882, 205.575], ["M9", 355.882, 209.575], ["M9", 350.882, 197.575], ["M9", 350.882, 201.575], ["M9", 350.882, 205.575], ["M9", 350.882, 209.575], ["M9", 345.882, 197.575], ["M9", 345.882, 201.575], ["M9", 345.882, 205.575], ["M9", 345.882, 209.575], ["M9", 405.882, 197.575], ["M9", 405.882, 201.575], ["M9", 405.882, 205.575], ["M9", 405.882, 209.575], ["M9", 400.882, 197.575], ["M9", 400.882, 201.575], ["M9", 400.882, 205.575], ["M9", 400.882, 209.575], ["M9", 395.882, 197.575], ["M9", 395.882, 201.575], ["M9", 395.882, 205.575], ["M9", 395.882, 209.575], ["M9", 55.882, 247.575], ["M9", 55.882, 251.575], ["M9", 55.882, 255.575], ["M9", 55.882, 259.575], ["M9", 50.882, 247.575], ["M9", 50.882, 251.575], ["M9", 50.882, 255.575], ["M9", 50.882, 259.575], ["M9", 45.882, 247.575], ["M9", 45.882, 251.575], ["M9", 45.882, 255.575], ["M9", 45.882, 259.575], ["M9", 105.882, 247.575], ["M9", 105.882, 251.575], ["M9", 105.882, 255.575], ["M9", 105.882, 259.575], ["M9", 100.882, 247.575], ["M9", 100.882, 251.575], ["M9", 100.882, 255.575], ["M9", 100.882, 259.575], ["M9", 95.882, 247.575], ["M9", 95.882, 251.575], ["M9", 95.882, 255.575], ["M9", 95.882, 259.575], ["M9", 155.882, 247.575], ["M9", 155.882, 251.575], ["M9", 155.882, 255.575], ["M9", 155.882, 259.575], ["M9", 150.882, 247.575], ["M9", 150.882, 251.575], ["M9", 150.882, 255.575], ["M9", 150.882, 259.575], ["M9", 145.882, 247.575], ["M9", 145.882, 251.575], ["M9", 145.882, 255.575], ["M9", 145.882, 259.575], ["M9", 205.882, 247.575], ["M9", 205.882, 251.575], ["M9", 205.882, 255.575], ["M9", 205.882, 259.575], ["M9", 200.882, 247.575], ["M9", 200.882, 251.575], ["M9", 200.882, 255.575], ["M9", 200.882, 259.575], ["M9", 195.882, 247.575], ["M9", 195.882, 251.575], ["M9", 195.882, 255.575], ["M9", 195.882, 259.575], ["M9", 255.882, 247.575], ["M9", 255.882, 251.575], ["M9", 255.882, 255.575], ["M9", 255.882, 259.575], ["M9", 250.882, 247.575], ["M9", 250.882, 251.575], ["M9", 250.882, 255.575], ["M9", 250.882, 259.575], ["M9", 245.882, 247.575], ["M9", 245.882, 251.575], ["M9", 245.882, 255.575], ["M9", 245.882, 259.575], ["M9", 305.882, 247.575], ["M9", 305.882, 251.575], ["M9", 305.882, 255.575], ["M9", 305.882, 259.575], ["M9", 300.882, 247.575], ["M9", 300.882, 251.575], ["M9", 300.882, 255.575], ["M9", 300.882, 259.575], ["M9", 295.882, 247.575], ["M9", 295.882, 251.575], ["M9", 295.882, 255.575], ["M9", 295.882, 259.575], ["M9", 355.882, 247.575], ["M9", 355.882, 251.575], ["M9", 355.882, 255.575], ["M9", 355.882, 259.575], ["M9", 350.882, 247.575], ["M9", 350.882, 251.575], ["M9", 350.882, 255.575], ["M9", 350.882, 259.575], ["M9", 345.882, 247.575], ["M9", 345.882, 251.575], ["M9", 345.882, 255.575], ["M9", 345.882, 259.575], ["M9", 405.882, 247.575], ["M9", 405.882, 251.575], ["M9", 405.882, 255.575], ["M9", 405.882, 259.575], ["M9", 400.882, 247.575], ["M9", 400.882, 251.575], ["M9", 400.882, 255.575], ["M9", 400.882, 259.575], ["M9", 395.882, 247.575], ["M9", 395.882, 251.575], ["M9", 395.882, 255.575], ["M9", 395.882, 259.575]]
