# Bumps of enc_top: 60 VDD and 60 VSS, 50.0 um pitch, written by flow/enc_top/pdn.tcl
[power]
sources.VDD = [
  ["M9", 15.930, 12.640],
  ["M9", 15.930, 16.640],
  ["M9", 15.930, 20.640],
  ["M9", 15.930, 24.640],
  ["M9", 10.530, 12.640],
  ["M9", 10.530, 16.640],
  ["M9", 10.530, 20.640],
  ["M9", 10.530, 24.640],
  ["M9", 5.130, 12.640],
  ["M9", 5.130, 16.640],
  ["M9", 5.130, 20.640],
  ["M9", 5.130, 24.640],
  ["M9", 15.930, 62.640],
  ["M9", 15.930, 66.640],
  ["M9", 15.930, 70.640],
  ["M9", 15.930, 74.640],
  ["M9", 10.530, 62.640],
  ["M9", 10.530, 66.640],
  ["M9", 10.530, 70.640],
  ["M9", 10.530, 74.640],
  ["M9", 5.130, 62.640],
  ["M9", 5.130, 66.640],
  ["M9", 5.130, 70.640],
  ["M9", 5.130, 74.640],
  ["M9", 15.930, 112.640],
  ["M9", 15.930, 116.640],
  ["M9", 15.930, 120.640],
  ["M9", 15.930, 124.640],
  ["M9", 10.530, 112.640],
  ["M9", 10.530, 116.640],
  ["M9", 10.530, 120.640],
  ["M9", 10.530, 124.640],
  ["M9", 5.130, 112.640],
  ["M9", 5.130, 116.640],
  ["M9", 5.130, 120.640],
  ["M9", 5.130, 124.640],
  ["M9", 15.930, 162.640],
  ["M9", 15.930, 166.640],
  ["M9", 15.930, 170.640],
  ["M9", 15.930, 174.640],
  ["M9", 10.530, 162.640],
  ["M9", 10.530, 166.640],
  ["M9", 10.530, 170.640],
  ["M9", 10.530, 174.640],
  ["M9", 5.130, 162.640],
  ["M9", 5.130, 166.640],
  ["M9", 5.130, 170.640],
  ["M9", 5.130, 174.640],
  ["M9", 15.930, 212.640],
  ["M9", 15.930, 216.640],
  ["M9", 15.930, 220.640],
  ["M9", 15.930, 224.640],
  ["M9", 10.530, 212.640],
  ["M9", 10.530, 216.640],
  ["M9", 10.530, 220.640],
  ["M9", 10.530, 224.640],
  ["M9", 5.130, 212.640],
  ["M9", 5.130, 216.640],
  ["M9", 5.130, 220.640],
  ["M9", 5.130, 224.640],
  ["M9", 15.930, 262.640],
  ["M9", 15.930, 266.640],
  ["M9", 15.930, 270.640],
  ["M9", 15.930, 274.640],
  ["M9", 10.530, 262.640],
  ["M9", 10.530, 266.640],
  ["M9", 10.530, 270.640],
  ["M9", 10.530, 274.640],
  ["M9", 5.130, 262.640],
  ["M9", 5.130, 266.640],
  ["M9", 5.130, 270.640],
  ["M9", 5.130, 274.640],
  ["M9", 118.530, 12.640],
  ["M9", 118.530, 16.640],
  ["M9", 118.530, 20.640],
  ["M9", 118.530, 24.640],
  ["M9", 113.130, 12.640],
  ["M9", 113.130, 16.640],
  ["M9", 113.130, 20.640],
  ["M9", 113.130, 24.640],
  ["M9", 107.730, 12.640],
  ["M9", 107.730, 16.640],
  ["M9", 107.730, 20.640],
  ["M9", 107.730, 24.640],
  ["M9", 118.530, 62.640],
  ["M9", 118.530, 66.640],
  ["M9", 118.530, 70.640],
  ["M9", 118.530, 74.640],
  ["M9", 113.130, 62.640],
  ["M9", 113.130, 66.640],
  ["M9", 113.130, 70.640],
  ["M9", 113.130, 74.640],
  ["M9", 107.730, 62.640],
  ["M9", 107.730, 66.640],
  ["M9", 107.730, 70.640],
  ["M9", 107.730, 74.640],
  ["M9", 118.530, 112.640],
  ["M9", 118.530, 116.640],
  ["M9", 118.530, 120.640],
  ["M9", 118.530, 124.640],
  ["M9", 113.130, 112.640],
  ["M9", 113.130, 116.640],
  ["M9", 113.130, 120.640],
  ["M9", 113.130, 124.640],
  ["M9", 107.730, 112.640],
  ["M9", 107.730, 116.640],
  ["M9", 107.730, 120.640],
  ["M9", 107.730, 124.640],
  ["M9", 118.530, 162.640],
  ["M9", 118.530, 166.640],
  ["M9", 118.530, 170.640],
  ["M9", 118.530, 174.640],
  ["M9", 113.130, 162.640],
  ["M9", 113.130, 166.640],
  ["M9", 113.130, 170.640],
  ["M9", 113.130, 174.640],
  ["M9", 107.730, 162.640],
  ["M9", 107.730, 166.640],
  ["M9", 107.730, 170.640],
  ["M9", 107.730, 174.640],
  ["M9", 118.530, 212.640],
  ["M9", 118.530, 216.640],
  ["M9", 118.530, 220.640],
  ["M9", 118.530, 224.640],
  ["M9", 113.130, 212.640],
  ["M9", 113.130, 216.640],
  ["M9", 113.130, 220.640],
  ["M9", 113.130, 224.640],
  ["M9", 107.730, 212.640],
  ["M9", 107.730, 216.640],
  ["M9", 107.730, 220.640],
  ["M9", 107.730, 224.640],
  ["M9", 118.530, 262.640],
  ["M9", 118.530, 266.640],
  ["M9", 118.530, 270.640],
  ["M9", 118.530, 274.640],
  ["M9", 113.130, 262.640],
  ["M9", 113.130, 266.640],
  ["M9", 113.130, 270.640],
  ["M9", 113.130, 274.640],
  ["M9", 107.730, 262.640],
  ["M9", 107.730, 266.640],
  ["M9", 107.730, 270.640],
  ["M9", 107.730, 274.640],
  ["M9", 215.730, 12.640],
  ["M9", 215.730, 16.640],
  ["M9", 215.730, 20.640],
  ["M9", 215.730, 24.640],
  ["M9", 210.330, 12.640],
  ["M9", 210.330, 16.640],
  ["M9", 210.330, 20.640],
  ["M9", 210.330, 24.640],
  ["M9", 204.930, 12.640],
  ["M9", 204.930, 16.640],
  ["M9", 204.930, 20.640],
  ["M9", 204.930, 24.640],
  ["M9", 215.730, 62.640],
  ["M9", 215.730, 66.640],
  ["M9", 215.730, 70.640],
  ["M9", 215.730, 74.640],
  ["M9", 210.330, 62.640],
  ["M9", 210.330, 66.640],
  ["M9", 210.330, 70.640],
  ["M9", 210.330, 74.640],
  ["M9", 204.930, 62.640],
  ["M9", 204.930, 66.640],
  ["M9", 204.930, 70.640],
  ["M9", 204.930, 74.640],
  ["M9", 215.730, 112.640],
  ["M9", 215.730, 116.640],
  ["M9", 215.730, 120.640],
  ["M9", 215.730, 124.640],
  ["M9", 210.330, 112.640],
  ["M9", 210.330, 116.640],
  ["M9", 210.330, 120.640],
  ["M9", 210.330, 124.640],
  ["M9", 204.930, 112.640],
  ["M9", 204.930, 116.640],
  ["M9", 204.930, 120.640],
  ["M9", 204.930, 124.640],
  ["M9", 215.730, 162.640],
  ["M9", 215.730, 166.640],
  ["M9", 215.730, 170.640],
  ["M9", 215.730, 174.640],
  ["M9", 210.330, 162.640],
  ["M9", 210.330, 166.640],
  ["M9", 210.330, 170.640],
  ["M9", 210.330, 174.640],
  ["M9", 204.930, 162.640],
  ["M9", 204.930, 166.640],
  ["M9", 204.930, 170.640],
  ["M9", 204.930, 174.640],
  ["M9", 215.730, 212.640],
  ["M9", 215.730, 216.640],
  ["M9", 215.730, 220.640],
  ["M9", 215.730, 224.640],
  ["M9", 210.330, 212.640],
  ["M9", 210.330, 216.640],
  ["M9", 210.330, 220.640],
  ["M9", 210.330, 224.640],
  ["M9", 204.930, 212.640],
  ["M9", 204.930, 216.640],
  ["M9", 204.930, 220.640],
  ["M9", 204.930, 224.640],
  ["M9", 215.730, 262.640],
  ["M9", 215.730, 266.640],
  ["M9", 215.730, 270.640],
  ["M9", 215.730, 274.640],
  ["M9", 210.330, 262.640],
  ["M9", 210.330, 266.640],
  ["M9", 210.330, 270.640],
  ["M9", 210.330, 274.640],
  ["M9", 204.930, 262.640],
  ["M9", 204.930, 266.640],
  ["M9", 204.930, 270.640],
  ["M9", 204.930, 274.640],
  ["M9", 318.330, 12.640],
  ["M9", 318.330, 16.640],
  ["M9", 318.330, 20.640],
  ["M9", 318.330, 24.640],
  ["M9", 312.930, 12.640],
  ["M9", 312.930, 16.640],
  ["M9", 312.930, 20.640],
  ["M9", 312.930, 24.640],
  ["M9", 307.530, 12.640],
  ["M9", 307.530, 16.640],
  ["M9", 307.530, 20.640],
  ["M9", 307.530, 24.640],
  ["M9", 318.330, 62.640],
  ["M9", 318.330, 66.640],
  ["M9", 318.330, 70.640],
  ["M9", 318.330, 74.640],
  ["M9", 312.930, 62.640],
  ["M9", 312.930, 66.640],
  ["M9", 312.930, 70.640],
  ["M9", 312.930, 74.640],
  ["M9", 307.530, 62.640],
  ["M9", 307.530, 66.640],
  ["M9", 307.530, 70.640],
  ["M9", 307.530, 74.640],
  ["M9", 318.330, 112.640],
  ["M9", 318.330, 116.640],
  ["M9", 318.330, 120.640],
  ["M9", 318.330, 124.640],
  ["M9", 312.930, 112.640],
  ["M9", 312.930, 116.640],
  ["M9", 312.930, 120.640],
  ["M9", 312.930, 124.640],
  ["M9", 307.530, 112.640],
  ["M9", 307.530, 116.640],
  ["M9", 307.530, 120.640],
  ["M9", 307.530, 124.640],
  ["M9", 318.330, 162.640],
  ["M9", 318.330, 166.640],
  ["M9", 318.330, 170.640],
  ["M9", 318.330, 174.640],
  ["M9", 312.930, 162.640],
  ["M9", 312.930, 166.640],
  ["M9", 312.930, 170.640],
  ["M9", 312.930, 174.640],
  ["M9", 307.530, 162.640],
  ["M9", 307.530, 166.640],
  ["M9", 307.530, 170.640],
  ["M9", 307.530, 174.640],
  ["M9", 318.330, 212.640],
  ["M9", 318.330, 216.640],
  ["M9", 318.330, 220.640],
  ["M9", 318.330, 224.640],
  ["M9", 312.930, 212.640],
  ["M9", 312.930, 216.640],
  ["M9", 312.930, 220.640],
  ["M9", 312.930, 224.640],
  ["M9", 307.530, 212.640],
  ["M9", 307.530, 216.640],
  ["M9", 307.530, 220.640],
  ["M9", 307.530, 224.640],
  ["M9", 318.330, 262.640],
  ["M9", 318.330, 266.640],
  ["M9", 318.330, 270.640],
  ["M9", 318.330, 274.640],
  ["M9", 312.930, 262.640],
  ["M9", 312.930, 266.640],
  ["M9", 312.930, 270.640],
  ["M9", 312.930, 274.640],
  ["M9", 307.530, 262.640],
  ["M9", 307.530, 266.640],
  ["M9", 307.530, 270.640],
  ["M9", 307.530, 274.640],
  ["M9", 415.530, 12.640],
  ["M9", 415.530, 16.640],
  ["M9", 415.530, 20.640],
  ["M9", 415.530, 24.640],
  ["M9", 410.130, 12.640],
  ["M9", 410.130, 16.640],
  ["M9", 410.130, 20.640],
  ["M9", 410.130, 24.640],
  ["M9", 404.730, 12.640],
  ["M9", 404.730, 16.640],
  ["M9", 404.730, 20.640],
  ["M9", 404.730, 24.640],
  ["M9", 415.530, 62.640],
  ["M9", 415.530, 66.640],
  ["M9", 415.530, 70.640],
  ["M9", 415.530, 74.640],
  ["M9", 410.130, 62.640],
  ["M9", 410.130, 66.640],
  ["M9", 410.130, 70.640],
  ["M9", 410.130, 74.640],
  ["M9", 404.730, 62.640],
  ["M9", 404.730, 66.640],
  ["M9", 404.730, 70.640],
  ["M9", 404.730, 74.640],
  ["M9", 415.530, 112.640],
  ["M9", 415.530, 116.640],
  ["M9", 415.530, 120.640],
  ["M9", 415.530, 124.640],
  ["M9", 410.130, 112.640],
  ["M9", 410.130, 116.640],
  ["M9", 410.130, 120.640],
  ["M9", 410.130, 124.640],
  ["M9", 404.730, 112.640],
  ["M9", 404.730, 116.640],
  ["M9", 404.730, 120.640],
  ["M9", 404.730, 124.640],
  ["M9", 415.530, 162.640],
  ["M9", 415.530, 166.640],
  ["M9", 415.530, 170.640],
  ["M9", 415.530, 174.640],
  ["M9", 410.130, 162.640],
  ["M9", 410.130, 166.640],
  ["M9", 410.130, 170.640],
  ["M9", 410.130, 174.640],
  ["M9", 404.730, 162.640],
  ["M9", 404.730, 166.640],
  ["M9", 404.730, 170.640],
  ["M9", 404.730, 174.640],
  ["M9", 415.530, 212.640],
  ["M9", 415.530, 216.640],
  ["M9", 415.530, 220.640],
  ["M9", 415.530, 224.640],
  ["M9", 410.130, 212.640],
  ["M9", 410.130, 216.640],
  ["M9", 410.130, 220.640],
  ["M9", 410.130, 224.640],
  ["M9", 404.730, 212.640],
  ["M9", 404.730, 216.640],
  ["M9", 404.730, 220.640],
  ["M9", 404.730, 224.640],
  ["M9", 415.530, 262.640],
  ["M9", 415.530, 266.640],
  ["M9", 415.530, 270.640],
  ["M9", 415.530, 274.640],
  ["M9", 410.130, 262.640],
  ["M9", 410.130, 266.640],
  ["M9", 410.130, 270.640],
  ["M9", 410.130, 274.640],
  ["M9", 404.730, 262.640],
  ["M9", 404.730, 266.640],
  ["M9", 404.730, 270.640],
  ["M9", 404.730, 274.640],
  ["M9", 518.130, 12.640],
  ["M9", 518.130, 16.640],
  ["M9", 518.130, 20.640],
  ["M9", 518.130, 24.640],
  ["M9", 512.730, 12.640],
  ["M9", 512.730, 16.640],
  ["M9", 512.730, 20.640],
  ["M9", 512.730, 24.640],
  ["M9", 507.330, 12.640],
  ["M9", 507.330, 16.640],
  ["M9", 507.330, 20.640],
  ["M9", 507.330, 24.640],
  ["M9", 518.130, 62.640],
  ["M9", 518.130, 66.640],
  ["M9", 518.130, 70.640],
  ["M9", 518.130, 74.640],
  ["M9", 512.730, 62.640],
  ["M9", 512.730, 66.640],
  ["M9", 512.730, 70.640],
  ["M9", 512.730, 74.640],
  ["M9", 507.330, 62.640],
  ["M9", 507.330, 66.640],
  ["M9", 507.330, 70.640],
  ["M9", 507.330, 74.640],
  ["M9", 518.130, 112.640],
  ["M9", 518.130, 116.640],
  ["M9", 518.130, 120.640],
  ["M9", 518.130, 124.640],
  ["M9", 512.730, 112.640],
  ["M9", 512.730, 116.640],
  ["M9", 512.730, 120.640],
  ["M9", 512.730, 124.640],
  ["M9", 507.330, 112.640],
  ["M9", 507.330, 116.640],
  ["M9", 507.330, 120.640],
  ["M9", 507.330, 124.640],
  ["M9", 518.130, 162.640],
  ["M9", 518.130, 166.640],
  ["M9", 518.130, 170.640],
  ["M9", 518.130, 174.640],
  ["M9", 512.730, 162.640],
  ["M9", 512.730, 166.640],
  ["M9", 512.730, 170.640],
  ["M9", 512.730, 174.640],
  ["M9", 507.330, 162.640],
  ["M9", 507.330, 166.640],
  ["M9", 507.330, 170.640],
  ["M9", 507.330, 174.640],
  ["M9", 518.130, 212.640],
  ["M9", 518.130, 216.640],
  ["M9", 518.130, 220.640],
  ["M9", 518.130, 224.640],
  ["M9", 512.730, 212.640],
  ["M9", 512.730, 216.640],
  ["M9", 512.730, 220.640],
  ["M9", 512.730, 224.640],
  ["M9", 507.330, 212.640],
  ["M9", 507.330, 216.640],
  ["M9", 507.330, 220.640],
  ["M9", 507.330, 224.640],
  ["M9", 518.130, 262.640],
  ["M9", 518.130, 266.640],
  ["M9", 518.130, 270.640],
  ["M9", 518.130, 274.640],
  ["M9", 512.730, 262.640],
  ["M9", 512.730, 266.640],
  ["M9", 512.730, 270.640],
  ["M9", 512.730, 274.640],
  ["M9", 507.330, 262.640],
  ["M9", 507.330, 266.640],
  ["M9", 507.330, 270.640],
  ["M9", 507.330, 274.640],
  ["M9", 615.330, 12.640],
  ["M9", 615.330, 16.640],
  ["M9", 615.330, 20.640],
  ["M9", 615.330, 24.640],
  ["M9", 609.930, 12.640],
  ["M9", 609.930, 16.640],
  ["M9", 609.930, 20.640],
  ["M9", 609.930, 24.640],
  ["M9", 604.530, 12.640],
  ["M9", 604.530, 16.640],
  ["M9", 604.530, 20.640],
  ["M9", 604.530, 24.640],
  ["M9", 615.330, 62.640],
  ["M9", 615.330, 66.640],
  ["M9", 615.330, 70.640],
  ["M9", 615.330, 74.640],
  ["M9", 609.930, 62.640],
  ["M9", 609.930, 66.640],
  ["M9", 609.930, 70.640],
  ["M9", 609.930, 74.640],
  ["M9", 604.530, 62.640],
  ["M9", 604.530, 66.640],
  ["M9", 604.530, 70.640],
  ["M9", 604.530, 74.640],
  ["M9", 615.330, 112.640],
  ["M9", 615.330, 116.640],
  ["M9", 615.330, 120.640],
  ["M9", 615.330, 124.640],
  ["M9", 609.930, 112.640],
  ["M9", 609.930, 116.640],
  ["M9", 609.930, 120.640],
  ["M9", 609.930, 124.640],
  ["M9", 604.530, 112.640],
  ["M9", 604.530, 116.640],
  ["M9", 604.530, 120.640],
  ["M9", 604.530, 124.640],
  ["M9", 615.330, 162.640],
  ["M9", 615.330, 166.640],
  ["M9", 615.330, 170.640],
  ["M9", 615.330, 174.640],
  ["M9", 609.930, 162.640],
  ["M9", 609.930, 166.640],
  ["M9", 609.930, 170.640],
  ["M9", 609.930, 174.640],
  ["M9", 604.530, 162.640],
  ["M9", 604.530, 166.640],
  ["M9", 604.530, 170.640],
  ["M9", 604.530, 174.640],
  ["M9", 615.330, 212.640],
  ["M9", 615.330, 216.640],
  ["M9", 615.330, 220.640],
  ["M9", 615.330, 224.640],
  ["M9", 609.930, 212.640],
  ["M9", 609.930, 216.640],
  ["M9", 609.930, 220.640],
  ["M9", 609.930, 224.640],
  ["M9", 604.530, 212.640],
  ["M9", 604.530, 216.640],
  ["M9", 604.530, 220.640],
  ["M9", 604.530, 224.640],
  ["M9", 615.330, 262.640],
  ["M9", 615.330, 266.640],
  ["M9", 615.330, 270.640],
  ["M9", 615.330, 274.640],
  ["M9", 609.930, 262.640],
  ["M9", 609.930, 266.640],
  ["M9", 609.930, 270.640],
  ["M9", 609.930, 274.640],
  ["M9", 604.530, 262.640],
  ["M9", 604.530, 266.640],
  ["M9", 604.530, 270.640],
  ["M9", 604.530, 274.640],
  ["M9", 717.930, 12.640],
  ["M9", 717.930, 16.640],
  ["M9", 717.930, 20.640],
  ["M9", 717.930, 24.640],
  ["M9", 712.530, 12.640],
  ["M9", 712.530, 16.640],
  ["M9", 712.530, 20.640],
  ["M9", 712.530, 24.640],
  ["M9", 707.130, 12.640],
  ["M9", 707.130, 16.640],
  ["M9", 707.130, 20.640],
  ["M9", 707.130, 24.640],
  ["M9", 717.930, 62.640],
  ["M9", 717.930, 66.640],
  ["M9", 717.930, 70.640],
  ["M9", 717.930, 74.640],
  ["M9", 712.530, 62.640],
  ["M9", 712.530, 66.640],
  ["M9", 712.530, 70.640],
  ["M9", 712.530, 74.640],
  ["M9", 707.130, 62.640],
  ["M9", 707.130, 66.640],
  ["M9", 707.130, 70.640],
  ["M9", 707.130, 74.640],
  ["M9", 717.930, 112.640],
  ["M9", 717.930, 116.640],
  ["M9", 717.930, 120.640],
  ["M9", 717.930, 124.640],
  ["M9", 712.530, 112.640],
  ["M9", 712.530, 116.640],
  ["M9", 712.530, 120.640],
  ["M9", 712.530, 124.640],
  ["M9", 707.130, 112.640],
  ["M9", 707.130, 116.640],
  ["M9", 707.130, 120.640],
  ["M9", 707.130, 124.640],
  ["M9", 717.930, 162.640],
  ["M9", 717.930, 166.640],
  ["M9", 717.930, 170.640],
  ["M9", 717.930, 174.640],
  ["M9", 712.530, 162.640],
  ["M9", 712.530, 166.640],
  ["M9", 712.530, 170.640],
  ["M9", 712.530, 174.640],
  ["M9", 707.130, 162.640],
  ["M9", 707.130, 166.640],
  ["M9", 707.130, 170.640],
  ["M9", 707.130, 174.640],
  ["M9", 717.930, 212.640],
  ["M9", 717.930, 216.640],
  ["M9", 717.930, 220.640],
  ["M9", 717.930, 224.640],
  ["M9", 712.530, 212.640],
  ["M9", 712.530, 216.640],
  ["M9", 712.530, 220.640],
  ["M9", 712.530, 224.640],
  ["M9", 707.130, 212.640],
  ["M9", 707.130, 216.640],
  ["M9", 707.130, 220.640],
  ["M9", 707.130, 224.640],
  ["M9", 717.930, 262.640],
  ["M9", 717.930, 266.640],
  ["M9", 717.930, 270.640],
  ["M9", 717.930, 274.640],
  ["M9", 712.530, 262.640],
  ["M9", 712.530, 266.640],
  ["M9", 712.530, 270.640],
  ["M9", 712.530, 274.640],
  ["M9", 707.130, 262.640],
  ["M9", 707.130, 266.640],
  ["M9", 707.130, 270.640],
  ["M9", 707.130, 274.640],
  ["M9", 815.130, 12.640],
  ["M9", 815.130, 16.640],
  ["M9", 815.130, 20.640],
  ["M9", 815.130, 24.640],
  ["M9", 809.730, 12.640],
  ["M9", 809.730, 16.640],
  ["M9", 809.730, 20.640],
  ["M9", 809.730, 24.640],
  ["M9", 804.330, 12.640],
  ["M9", 804.330, 16.640],
  ["M9", 804.330, 20.640],
  ["M9", 804.330, 24.640],
  ["M9", 815.130, 62.640],
  ["M9", 815.130, 66.640],
  ["M9", 815.130, 70.640],
  ["M9", 815.130, 74.640],
  ["M9", 809.730, 62.640],
  ["M9", 809.730, 66.640],
  ["M9", 809.730, 70.640],
  ["M9", 809.730, 74.640],
  ["M9", 804.330, 62.640],
  ["M9", 804.330, 66.640],
  ["M9", 804.330, 70.640],
  ["M9", 804.330, 74.640],
  ["M9", 815.130, 112.640],
  ["M9", 815.130, 116.640],
  ["M9", 815.130, 120.640],
  ["M9", 815.130, 124.640],
  ["M9", 809.730, 112.640],
  ["M9", 809.730, 116.640],
  ["M9", 809.730, 120.640],
  ["M9", 809.730, 124.640],
  ["M9", 804.330, 112.640],
  ["M9", 804.330, 116.640],
  ["M9", 804.330, 120.640],
  ["M9", 804.330, 124.640],
  ["M9", 815.130, 162.640],
  ["M9", 815.130, 166.640],
  ["M9", 815.130, 170.640],
  ["M9", 815.130, 174.640],
  ["M9", 809.730, 162.640],
  ["M9", 809.730, 166.640],
  ["M9", 809.730, 170.640],
  ["M9", 809.730, 174.640],
  ["M9", 804.330, 162.640],
  ["M9", 804.330, 166.640],
  ["M9", 804.330, 170.640],
  ["M9", 804.330, 174.640],
  ["M9", 815.130, 212.640],
  ["M9", 815.130, 216.640],
  ["M9", 815.130, 220.640],
  ["M9", 815.130, 224.640],
  ["M9", 809.730, 212.640],
  ["M9", 809.730, 216.640],
  ["M9", 809.730, 220.640],
  ["M9", 809.730, 224.640],
  ["M9", 804.330, 212.640],
  ["M9", 804.330, 216.640],
  ["M9", 804.330, 220.640],
  ["M9", 804.330, 224.640],
  ["M9", 815.130, 262.640],
  ["M9", 815.130, 266.640],
  ["M9", 815.130, 270.640],
  ["M9", 815.130, 274.640],
  ["M9", 809.730, 262.640],
  ["M9", 809.730, 266.640],
  ["M9", 809.730, 270.640],
  ["M9", 809.730, 274.640],
  ["M9", 804.330, 262.640],
  ["M9", 804.330, 266.640],
  ["M9", 804.330, 270.640],
  ["M9", 804.330, 274.640],
  ["M9", 917.730, 12.640],
  ["M9", 917.730, 16.640],
  ["M9", 917.730, 20.640],
  ["M9", 917.730, 24.640],
  ["M9", 912.330, 12.640],
  ["M9", 912.330, 16.640],
  ["M9", 912.330, 20.640],
  ["M9", 912.330, 24.640],
  ["M9", 906.930, 12.640],
  ["M9", 906.930, 16.640],
  ["M9", 906.930, 20.640],
  ["M9", 906.930, 24.640],
  ["M9", 917.730, 62.640],
  ["M9", 917.730, 66.640],
  ["M9", 917.730, 70.640],
  ["M9", 917.730, 74.640],
  ["M9", 912.330, 62.640],
  ["M9", 912.330, 66.640],
  ["M9", 912.330, 70.640],
  ["M9", 912.330, 74.640],
  ["M9", 906.930, 62.640],
  ["M9", 906.930, 66.640],
  ["M9", 906.930, 70.640],
  ["M9", 906.930, 74.640],
  ["M9", 917.730, 112.640],
  ["M9", 917.730, 116.640],
  ["M9", 917.730, 120.640],
  ["M9", 917.730, 124.640],
  ["M9", 912.330, 112.640],
  ["M9", 912.330, 116.640],
  ["M9", 912.330, 120.640],
  ["M9", 912.330, 124.640],
  ["M9", 906.930, 112.640],
  ["M9", 906.930, 116.640],
  ["M9", 906.930, 120.640],
  ["M9", 906.930, 124.640],
  ["M9", 917.730, 162.640],
  ["M9", 917.730, 166.640],
  ["M9", 917.730, 170.640],
  ["M9", 917.730, 174.640],
  ["M9", 912.330, 162.640],
  ["M9", 912.330, 166.640],
  ["M9", 912.330, 170.640],
  ["M9", 912.330, 174.640],
  ["M9", 906.930, 162.640],
  ["M9", 906.930, 166.640],
  ["M9", 906.930, 170.640],
  ["M9", 906.930, 174.640],
  ["M9", 917.730, 212.640],
  ["M9", 917.730, 216.640],
  ["M9", 917.730, 220.640],
  ["M9", 917.730, 224.640],
  ["M9", 912.330, 212.640],
  ["M9", 912.330, 216.640],
  ["M9", 912.330, 220.640],
  ["M9", 912.330, 224.640],
  ["M9", 906.930, 212.640],
  ["M9", 906.930, 216.640],
  ["M9", 906.930, 220.640],
  ["M9", 906.930, 224.640],
  ["M9", 917.730, 262.640],
  ["M9", 917.730, 266.640],
  ["M9", 917.730, 270.640],
  ["M9", 917.730, 274.640],
  ["M9", 912.330, 262.640],
  ["M9", 912.330, 266.640],
  ["M9", 912.330, 270.640],
  ["M9", 912.330, 274.640],
  ["M9", 906.930, 262.640],
  ["M9", 906.930, 266.640],
  ["M9", 906.930, 270.640],
  ["M9", 906.930, 274.640]
]
sources.VSS = [
  ["M9", 67.230, 12.640],
  ["M9", 67.230, 16.640],
  ["M9", 67.230, 20.640],
  ["M9", 67.230, 24.640],
  ["M9", 61.830, 12.640],
  ["M9", 61.830, 16.640],
  ["M9", 61.830, 20.640],
  ["M9", 61.830, 24.640],
  ["M9", 56.430, 12.640],
  ["M9", 56.430, 16.640],
  ["M9", 56.430, 20.640],
  ["M9", 56.430, 24.640],
  ["M9", 67.230, 62.640],
  ["M9", 67.230, 66.640],
  ["M9", 67.230, 70.640],
  ["M9", 67.230, 74.640],
  ["M9", 61.830, 62.640],
  ["M9", 61.830, 66.640],
  ["M9", 61.830, 70.640],
  ["M9", 61.830, 74.640],
  ["M9", 56.430, 62.640],
  ["M9", 56.430, 66.640],
  ["M9", 56.430, 70.640],
  ["M9", 56.430, 74.640],
  ["M9", 67.230, 112.640],
  ["M9", 67.230, 116.640],
  ["M9", 67.230, 120.640],
  ["M9", 67.230, 124.640],
  ["M9", 61.830, 112.640],
  ["M9", 61.830, 116.640],
  ["M9", 61.830, 120.640],
  ["M9", 61.830, 124.640],
  ["M9", 56.430, 112.640],
  ["M9", 56.430, 116.640],
  ["M9", 56.430, 120.640],
  ["M9", 56.430, 124.640],
  ["M9", 67.230, 162.640],
  ["M9", 67.230, 166.640],
  ["M9", 67.230, 170.640],
  ["M9", 67.230, 174.640],
  ["M9", 61.830, 162.640],
  ["M9", 61.830, 166.640],
  ["M9", 61.830, 170.640],
  ["M9", 61.830, 174.640],
  ["M9", 56.430, 162.640],
  ["M9", 56.430, 166.640],
  ["M9", 56.430, 170.640],
  ["M9", 56.430, 174.640],
  ["M9", 67.230, 212.640],
  ["M9", 67.230, 216.640],
  ["M9", 67.230, 220.640],
  ["M9", 67.230, 224.640],
  ["M9", 61.830, 212.640],
  ["M9", 61.830, 216.640],
  ["M9", 61.830, 220.640],
  ["M9", 61.830, 224.640],
  ["M9", 56.430, 212.640],
  ["M9", 56.430, 216.640],
  ["M9", 56.430, 220.640],
  ["M9", 56.430, 224.640],
  ["M9", 67.230, 262.640],
  ["M9", 67.230, 266.640],
  ["M9", 67.230, 270.640],
  ["M9", 67.230, 274.640],
  ["M9", 61.830, 262.640],
  ["M9", 61.830, 266.640],
  ["M9", 61.830, 270.640],
  ["M9", 61.830, 274.640],
  ["M9", 56.430, 262.640],
  ["M9", 56.430, 266.640],
  ["M9", 56.430, 270.640],
  ["M9", 56.430, 274.640],
  ["M9", 164.430, 12.640],
  ["M9", 164.430, 16.640],
  ["M9", 164.430, 20.640],
  ["M9", 164.430, 24.640],
  ["M9", 159.030, 12.640],
  ["M9", 159.030, 16.640],
  ["M9", 159.030, 20.640],
  ["M9", 159.030, 24.640],
  ["M9", 153.630, 12.640],
  ["M9", 153.630, 16.640],
  ["M9", 153.630, 20.640],
  ["M9", 153.630, 24.640],
  ["M9", 164.430, 62.640],
  ["M9", 164.430, 66.640],
  ["M9", 164.430, 70.640],
  ["M9", 164.430, 74.640],
  ["M9", 159.030, 62.640],
  ["M9", 159.030, 66.640],
  ["M9", 159.030, 70.640],
  ["M9", 159.030, 74.640],
  ["M9", 153.630, 62.640],
  ["M9", 153.630, 66.640],
  ["M9", 153.630, 70.640],
  ["M9", 153.630, 74.640],
  ["M9", 164.430, 112.640],
  ["M9", 164.430, 116.640],
  ["M9", 164.430, 120.640],
  ["M9", 164.430, 124.640],
  ["M9", 159.030, 112.640],
  ["M9", 159.030, 116.640],
  ["M9", 159.030, 120.640],
  ["M9", 159.030, 124.640],
  ["M9", 153.630, 112.640],
  ["M9", 153.630, 116.640],
  ["M9", 153.630, 120.640],
  ["M9", 153.630, 124.640],
  ["M9", 164.430, 162.640],
  ["M9", 164.430, 166.640],
  ["M9", 164.430, 170.640],
  ["M9", 164.430, 174.640],
  ["M9", 159.030, 162.640],
  ["M9", 159.030, 166.640],
  ["M9", 159.030, 170.640],
  ["M9", 159.030, 174.640],
  ["M9", 153.630, 162.640],
  ["M9", 153.630, 166.640],
  ["M9", 153.630, 170.640],
  ["M9", 153.630, 174.640],
  ["M9", 164.430, 212.640],
  ["M9", 164.430, 216.640],
  ["M9", 164.430, 220.640],
  ["M9", 164.430, 224.640],
  ["M9", 159.030, 212.640],
  ["M9", 159.030, 216.640],
  ["M9", 159.030, 220.640],
  ["M9", 159.030, 224.640],
  ["M9", 153.630, 212.640],
  ["M9", 153.630, 216.640],
  ["M9", 153.630, 220.640],
  ["M9", 153.630, 224.640],
  ["M9", 164.430, 262.640],
  ["M9", 164.430, 266.640],
  ["M9", 164.430, 270.640],
  ["M9", 164.430, 274.640],
  ["M9", 159.030, 262.640],
  ["M9", 159.030, 266.640],
  ["M9", 159.030, 270.640],
  ["M9", 159.030, 274.640],
  ["M9", 153.630, 262.640],
  ["M9", 153.630, 266.640],
  ["M9", 153.630, 270.640],
  ["M9", 153.630, 274.640],
  ["M9", 267.030, 12.640],
  ["M9", 267.030, 16.640],
  ["M9", 267.030, 20.640],
  ["M9", 267.030, 24.640],
  ["M9", 261.630, 12.640],
  ["M9", 261.630, 16.640],
  ["M9", 261.630, 20.640],
  ["M9", 261.630, 24.640],
  ["M9", 256.230, 12.640],
  ["M9", 256.230, 16.640],
  ["M9", 256.230, 20.640],
  ["M9", 256.230, 24.640],
  ["M9", 267.030, 62.640],
  ["M9", 267.030, 66.640],
  ["M9", 267.030, 70.640],
  ["M9", 267.030, 74.640],
  ["M9", 261.630, 62.640],
  ["M9", 261.630, 66.640],
  ["M9", 261.630, 70.640],
  ["M9", 261.630, 74.640],
  ["M9", 256.230, 62.640],
  ["M9", 256.230, 66.640],
  ["M9", 256.230, 70.640],
  ["M9", 256.230, 74.640],
  ["M9", 267.030, 112.640],
  ["M9", 267.030, 116.640],
  ["M9", 267.030, 120.640],
  ["M9", 267.030, 124.640],
  ["M9", 261.630, 112.640],
  ["M9", 261.630, 116.640],
  ["M9", 261.630, 120.640],
  ["M9", 261.630, 124.640],
  ["M9", 256.230, 112.640],
  ["M9", 256.230, 116.640],
  ["M9", 256.230, 120.640],
  ["M9", 256.230, 124.640],
  ["M9", 267.030, 162.640],
  ["M9", 267.030, 166.640],
  ["M9", 267.030, 170.640],
  ["M9", 267.030, 174.640],
  ["M9", 261.630, 162.640],
  ["M9", 261.630, 166.640],
  ["M9", 261.630, 170.640],
  ["M9", 261.630, 174.640],
  ["M9", 256.230, 162.640],
  ["M9", 256.230, 166.640],
  ["M9", 256.230, 170.640],
  ["M9", 256.230, 174.640],
  ["M9", 267.030, 212.640],
  ["M9", 267.030, 216.640],
  ["M9", 267.030, 220.640],
  ["M9", 267.030, 224.640],
  ["M9", 261.630, 212.640],
  ["M9", 261.630, 216.640],
  ["M9", 261.630, 220.640],
  ["M9", 261.630, 224.640],
  ["M9", 256.230, 212.640],
  ["M9", 256.230, 216.640],
  ["M9", 256.230, 220.640],
  ["M9", 256.230, 224.640],
  ["M9", 267.030, 262.640],
  ["M9", 267.030, 266.640],
  ["M9", 267.030, 270.640],
  ["M9", 267.030, 274.640],
  ["M9", 261.630, 262.640],
  ["M9", 261.630, 266.640],
  ["M9", 261.630, 270.640],
  ["M9", 261.630, 274.640],
  ["M9", 256.230, 262.640],
  ["M9", 256.230, 266.640],
  ["M9", 256.230, 270.640],
  ["M9", 256.230, 274.640],
  ["M9", 364.230, 12.640],
  ["M9", 364.230, 16.640],
  ["M9", 364.230, 20.640],
  ["M9", 364.230, 24.640],
  ["M9", 358.830, 12.640],
  ["M9", 358.830, 16.640],
  ["M9", 358.830, 20.640],
  ["M9", 358.830, 24.640],
  ["M9", 353.430, 12.640],
  ["M9", 353.430, 16.640],
  ["M9", 353.430, 20.640],
  ["M9", 353.430, 24.640],
  ["M9", 364.230, 62.640],
  ["M9", 364.230, 66.640],
  ["M9", 364.230, 70.640],
  ["M9", 364.230, 74.640],
  ["M9", 358.830, 62.640],
  ["M9", 358.830, 66.640],
  ["M9", 358.830, 70.640],
  ["M9", 358.830, 74.640],
  ["M9", 353.430, 62.640],
  ["M9", 353.430, 66.640],
  ["M9", 353.430, 70.640],
  ["M9", 353.430, 74.640],
  ["M9", 364.230, 112.640],
  ["M9", 364.230, 116.640],
  ["M9", 364.230, 120.640],
  ["M9", 364.230, 124.640],
  ["M9", 358.830, 112.640],
  ["M9", 358.830, 116.640],
  ["M9", 358.830, 120.640],
  ["M9", 358.830, 124.640],
  ["M9", 353.430, 112.640],
  ["M9", 353.430, 116.640],
  ["M9", 353.430, 120.640],
  ["M9", 353.430, 124.640],
  ["M9", 364.230, 162.640],
  ["M9", 364.230, 166.640],
  ["M9", 364.230, 170.640],
  ["M9", 364.230, 174.640],
  ["M9", 358.830, 162.640],
  ["M9", 358.830, 166.640],
  ["M9", 358.830, 170.640],
  ["M9", 358.830, 174.640],
  ["M9", 353.430, 162.640],
  ["M9", 353.430, 166.640],
  ["M9", 353.430, 170.640],
  ["M9", 353.430, 174.640],
  ["M9", 364.230, 212.640],
  ["M9", 364.230, 216.640],
  ["M9", 364.230, 220.640],
  ["M9", 364.230, 224.640],
  ["M9", 358.830, 212.640],
  ["M9", 358.830, 216.640],
  ["M9", 358.830, 220.640],
  ["M9", 358.830, 224.640],
  ["M9", 353.430, 212.640],
  ["M9", 353.430, 216.640],
  ["M9", 353.430, 220.640],
  ["M9", 353.430, 224.640],
  ["M9", 364.230, 262.640],
  ["M9", 364.230, 266.640],
  ["M9", 364.230, 270.640],
  ["M9", 364.230, 274.640],
  ["M9", 358.830, 262.640],
  ["M9", 358.830, 266.640],
  ["M9", 358.830, 270.640],
  ["M9", 358.830, 274.640],
  ["M9", 353.430, 262.640],
  ["M9", 353.430, 266.640],
  ["M9", 353.430, 270.640],
  ["M9", 353.430, 274.640],
  ["M9", 466.830, 12.640],
  ["M9", 466.830, 16.640],
  ["M9", 466.830, 20.640],
  ["M9", 466.830, 24.640],
  ["M9", 461.430, 12.640],
  ["M9", 461.430, 16.640],
  ["M9", 461.430, 20.640],
  ["M9", 461.430, 24.640],
  ["M9", 456.030, 12.640],
  ["M9", 456.030, 16.640],
  ["M9", 456.030, 20.640],
  ["M9", 456.030, 24.640],
  ["M9", 466.830, 62.640],
  ["M9", 466.830, 66.640],
  ["M9", 466.830, 70.640],
  ["M9", 466.830, 74.640],
  ["M9", 461.430, 62.640],
  ["M9", 461.430, 66.640],
  ["M9", 461.430, 70.640],
  ["M9", 461.430, 74.640],
  ["M9", 456.030, 62.640],
  ["M9", 456.030, 66.640],
  ["M9", 456.030, 70.640],
  ["M9", 456.030, 74.640],
  ["M9", 466.830, 112.640],
  ["M9", 466.830, 116.640],
  ["M9", 466.830, 120.640],
  ["M9", 466.830, 124.640],
  ["M9", 461.430, 112.640],
  ["M9", 461.430, 116.640],
  ["M9", 461.430, 120.640],
  ["M9", 461.430, 124.640],
  ["M9", 456.030, 112.640],
  ["M9", 456.030, 116.640],
  ["M9", 456.030, 120.640],
  ["M9", 456.030, 124.640],
  ["M9", 466.830, 162.640],
  ["M9", 466.830, 166.640],
  ["M9", 466.830, 170.640],
  ["M9", 466.830, 174.640],
  ["M9", 461.430, 162.640],
  ["M9", 461.430, 166.640],
  ["M9", 461.430, 170.640],
  ["M9", 461.430, 174.640],
  ["M9", 456.030, 162.640],
  ["M9", 456.030, 166.640],
  ["M9", 456.030, 170.640],
  ["M9", 456.030, 174.640],
  ["M9", 466.830, 212.640],
  ["M9", 466.830, 216.640],
  ["M9", 466.830, 220.640],
  ["M9", 466.830, 224.640],
  ["M9", 461.430, 212.640],
  ["M9", 461.430, 216.640],
  ["M9", 461.430, 220.640],
  ["M9", 461.430, 224.640],
  ["M9", 456.030, 212.640],
  ["M9", 456.030, 216.640],
  ["M9", 456.030, 220.640],
  ["M9", 456.030, 224.640],
  ["M9", 466.830, 262.640],
  ["M9", 466.830, 266.640],
  ["M9", 466.830, 270.640],
  ["M9", 466.830, 274.640],
  ["M9", 461.430, 262.640],
  ["M9", 461.430, 266.640],
  ["M9", 461.430, 270.640],
  ["M9", 461.430, 274.640],
  ["M9", 456.030, 262.640],
  ["M9", 456.030, 266.640],
  ["M9", 456.030, 270.640],
  ["M9", 456.030, 274.640],
  ["M9", 564.030, 12.640],
  ["M9", 564.030, 16.640],
  ["M9", 564.030, 20.640],
  ["M9", 564.030, 24.640],
  ["M9", 558.630, 12.640],
  ["M9", 558.630, 16.640],
  ["M9", 558.630, 20.640],
  ["M9", 558.630, 24.640],
  ["M9", 553.230, 12.640],
  ["M9", 553.230, 16.640],
  ["M9", 553.230, 20.640],
  ["M9", 553.230, 24.640],
  ["M9", 564.030, 62.640],
  ["M9", 564.030, 66.640],
  ["M9", 564.030, 70.640],
  ["M9", 564.030, 74.640],
  ["M9", 558.630, 62.640],
  ["M9", 558.630, 66.640],
  ["M9", 558.630, 70.640],
  ["M9", 558.630, 74.640],
  ["M9", 553.230, 62.640],
  ["M9", 553.230, 66.640],
  ["M9", 553.230, 70.640],
  ["M9", 553.230, 74.640],
  ["M9", 564.030, 112.640],
  ["M9", 564.030, 116.640],
  ["M9", 564.030, 120.640],
  ["M9", 564.030, 124.640],
  ["M9", 558.630, 112.640],
  ["M9", 558.630, 116.640],
  ["M9", 558.630, 120.640],
  ["M9", 558.630, 124.640],
  ["M9", 553.230, 112.640],
  ["M9", 553.230, 116.640],
  ["M9", 553.230, 120.640],
  ["M9", 553.230, 124.640],
  ["M9", 564.030, 162.640],
  ["M9", 564.030, 166.640],
  ["M9", 564.030, 170.640],
  ["M9", 564.030, 174.640],
  ["M9", 558.630, 162.640],
  ["M9", 558.630, 166.640],
  ["M9", 558.630, 170.640],
  ["M9", 558.630, 174.640],
  ["M9", 553.230, 162.640],
  ["M9", 553.230, 166.640],
  ["M9", 553.230, 170.640],
  ["M9", 553.230, 174.640],
  ["M9", 564.030, 212.640],
  ["M9", 564.030, 216.640],
  ["M9", 564.030, 220.640],
  ["M9", 564.030, 224.640],
  ["M9", 558.630, 212.640],
  ["M9", 558.630, 216.640],
  ["M9", 558.630, 220.640],
  ["M9", 558.630, 224.640],
  ["M9", 553.230, 212.640],
  ["M9", 553.230, 216.640],
  ["M9", 553.230, 220.640],
  ["M9", 553.230, 224.640],
  ["M9", 564.030, 262.640],
  ["M9", 564.030, 266.640],
  ["M9", 564.030, 270.640],
  ["M9", 564.030, 274.640],
  ["M9", 558.630, 262.640],
  ["M9", 558.630, 266.640],
  ["M9", 558.630, 270.640],
  ["M9", 558.630, 274.640],
  ["M9", 553.230, 262.640],
  ["M9", 553.230, 266.640],
  ["M9", 553.230, 270.640],
  ["M9", 553.230, 274.640],
  ["M9", 666.630, 12.640],
  ["M9", 666.630, 16.640],
  ["M9", 666.630, 20.640],
  ["M9", 666.630, 24.640],
  ["M9", 661.230, 12.640],
  ["M9", 661.230, 16.640],
  ["M9", 661.230, 20.640],
  ["M9", 661.230, 24.640],
  ["M9", 655.830, 12.640],
  ["M9", 655.830, 16.640],
  ["M9", 655.830, 20.640],
  ["M9", 655.830, 24.640],
  ["M9", 666.630, 62.640],
  ["M9", 666.630, 66.640],
  ["M9", 666.630, 70.640],
  ["M9", 666.630, 74.640],
  ["M9", 661.230, 62.640],
  ["M9", 661.230, 66.640],
  ["M9", 661.230, 70.640],
  ["M9", 661.230, 74.640],
  ["M9", 655.830, 62.640],
  ["M9", 655.830, 66.640],
  ["M9", 655.830, 70.640],
  ["M9", 655.830, 74.640],
  ["M9", 666.630, 112.640],
  ["M9", 666.630, 116.640],
  ["M9", 666.630, 120.640],
  ["M9", 666.630, 124.640],
  ["M9", 661.230, 112.640],
  ["M9", 661.230, 116.640],
  ["M9", 661.230, 120.640],
  ["M9", 661.230, 124.640],
  ["M9", 655.830, 112.640],
  ["M9", 655.830, 116.640],
  ["M9", 655.830, 120.640],
  ["M9", 655.830, 124.640],
  ["M9", 666.630, 162.640],
  ["M9", 666.630, 166.640],
  ["M9", 666.630, 170.640],
  ["M9", 666.630, 174.640],
  ["M9", 661.230, 162.640],
  ["M9", 661.230, 166.640],
  ["M9", 661.230, 170.640],
  ["M9", 661.230, 174.640],
  ["M9", 655.830, 162.640],
  ["M9", 655.830, 166.640],
  ["M9", 655.830, 170.640],
  ["M9", 655.830, 174.640],
  ["M9", 666.630, 212.640],
  ["M9", 666.630, 216.640],
  ["M9", 666.630, 220.640],
  ["M9", 666.630, 224.640],
  ["M9", 661.230, 212.640],
  ["M9", 661.230, 216.640],
  ["M9", 661.230, 220.640],
  ["M9", 661.230, 224.640],
  ["M9", 655.830, 212.640],
  ["M9", 655.830, 216.640],
  ["M9", 655.830, 220.640],
  ["M9", 655.830, 224.640],
  ["M9", 666.630, 262.640],
  ["M9", 666.630, 266.640],
  ["M9", 666.630, 270.640],
  ["M9", 666.630, 274.640],
  ["M9", 661.230, 262.640],
  ["M9", 661.230, 266.640],
  ["M9", 661.230, 270.640],
  ["M9", 661.230, 274.640],
  ["M9", 655.830, 262.640],
  ["M9", 655.830, 266.640],
  ["M9", 655.830, 270.640],
  ["M9", 655.830, 274.640],
  ["M9", 763.830, 12.640],
  ["M9", 763.830, 16.640],
  ["M9", 763.830, 20.640],
  ["M9", 763.830, 24.640],
  ["M9", 758.430, 12.640],
  ["M9", 758.430, 16.640],
  ["M9", 758.430, 20.640],
  ["M9", 758.430, 24.640],
  ["M9", 753.030, 12.640],
  ["M9", 753.030, 16.640],
  ["M9", 753.030, 20.640],
  ["M9", 753.030, 24.640],
  ["M9", 763.830, 62.640],
  ["M9", 763.830, 66.640],
  ["M9", 763.830, 70.640],
  ["M9", 763.830, 74.640],
  ["M9", 758.430, 62.640],
  ["M9", 758.430, 66.640],
  ["M9", 758.430, 70.640],
  ["M9", 758.430, 74.640],
  ["M9", 753.030, 62.640],
  ["M9", 753.030, 66.640],
  ["M9", 753.030, 70.640],
  ["M9", 753.030, 74.640],
  ["M9", 763.830, 112.640],
  ["M9", 763.830, 116.640],
  ["M9", 763.830, 120.640],
  ["M9", 763.830, 124.640],
  ["M9", 758.430, 112.640],
  ["M9", 758.430, 116.640],
  ["M9", 758.430, 120.640],
  ["M9", 758.430, 124.640],
  ["M9", 753.030, 112.640],
  ["M9", 753.030, 116.640],
  ["M9", 753.030, 120.640],
  ["M9", 753.030, 124.640],
  ["M9", 763.830, 162.640],
  ["M9", 763.830, 166.640],
  ["M9", 763.830, 170.640],
  ["M9", 763.830, 174.640],
  ["M9", 758.430, 162.640],
  ["M9", 758.430, 166.640],
  ["M9", 758.430, 170.640],
  ["M9", 758.430, 174.640],
  ["M9", 753.030, 162.640],
  ["M9", 753.030, 166.640],
  ["M9", 753.030, 170.640],
  ["M9", 753.030, 174.640],
  ["M9", 763.830, 212.640],
  ["M9", 763.830, 216.640],
  ["M9", 763.830, 220.640],
  ["M9", 763.830, 224.640],
  ["M9", 758.430, 212.640],
  ["M9", 758.430, 216.640],
  ["M9", 758.430, 220.640],
  ["M9", 758.430, 224.640],
  ["M9", 753.030, 212.640],
  ["M9", 753.030, 216.640],
  ["M9", 753.030, 220.640],
  ["M9", 753.030, 224.640],
  ["M9", 763.830, 262.640],
  ["M9", 763.830, 266.640],
  ["M9", 763.830, 270.640],
  ["M9", 763.830, 274.640],
  ["M9", 758.430, 262.640],
  ["M9", 758.430, 266.640],
  ["M9", 758.430, 270.640],
  ["M9", 758.430, 274.640],
  ["M9", 753.030, 262.640],
  ["M9", 753.030, 266.640],
  ["M9", 753.030, 270.640],
  ["M9", 753.030, 274.640],
  ["M9", 866.430, 12.640],
  ["M9", 866.430, 16.640],
  ["M9", 866.430, 20.640],
  ["M9", 866.430, 24.640],
  ["M9", 861.030, 12.640],
  ["M9", 861.030, 16.640],
  ["M9", 861.030, 20.640],
  ["M9", 861.030, 24.640],
  ["M9", 855.630, 12.640],
  ["M9", 855.630, 16.640],
  ["M9", 855.630, 20.640],
  ["M9", 855.630, 24.640],
  ["M9", 866.430, 62.640],
  ["M9", 866.430, 66.640],
  ["M9", 866.430, 70.640],
  ["M9", 866.430, 74.640],
  ["M9", 861.030, 62.640],
  ["M9", 861.030, 66.640],
  ["M9", 861.030, 70.640],
  ["M9", 861.030, 74.640],
  ["M9", 855.630, 62.640],
  ["M9", 855.630, 66.640],
  ["M9", 855.630, 70.640],
  ["M9", 855.630, 74.640],
  ["M9", 866.430, 112.640],
  ["M9", 866.430, 116.640],
  ["M9", 866.430, 120.640],
  ["M9", 866.430, 124.640],
  ["M9", 861.030, 112.640],
  ["M9", 861.030, 116.640],
  ["M9", 861.030, 120.640],
  ["M9", 861.030, 124.640],
  ["M9", 855.630, 112.640],
  ["M9", 855.630, 116.640],
  ["M9", 855.630, 120.640],
  ["M9", 855.630, 124.640],
  ["M9", 866.430, 162.640],
  ["M9", 866.430, 166.640],
  ["M9", 866.430, 170.640],
  ["M9", 866.430, 174.640],
  ["M9", 861.030, 162.640],
  ["M9", 861.030, 166.640],
  ["M9", 861.030, 170.640],
  ["M9", 861.030, 174.640],
  ["M9", 855.630, 162.640],
  ["M9", 855.630, 166.640],
  ["M9", 855.630, 170.640],
  ["M9", 855.630, 174.640],
  ["M9", 866.430, 212.640],
  ["M9", 866.430, 216.640],
  ["M9", 866.430, 220.640],
  ["M9", 866.430, 224.640],
  ["M9", 861.030, 212.640],
  ["M9", 861.030, 216.640],
  ["M9", 861.030, 220.640],
  ["M9", 861.030, 224.640],
  ["M9", 855.630, 212.640],
  ["M9", 855.630, 216.640],
  ["M9", 855.630, 220.640],
  ["M9", 855.630, 224.640],
  ["M9", 866.430, 262.640],
  ["M9", 866.430, 266.640],
  ["M9", 866.430, 270.640],
  ["M9", 866.430, 274.640],
  ["M9", 861.030, 262.640],
  ["M9", 861.030, 266.640],
  ["M9", 861.030, 270.640],
  ["M9", 861.030, 274.640],
  ["M9", 855.630, 262.640],
  ["M9", 855.630, 266.640],
  ["M9", 855.630, 270.640],
  ["M9", 855.630, 274.640],
  ["M9", 963.630, 12.640],
  ["M9", 963.630, 16.640],
  ["M9", 963.630, 20.640],
  ["M9", 963.630, 24.640],
  ["M9", 958.230, 12.640],
  ["M9", 958.230, 16.640],
  ["M9", 958.230, 20.640],
  ["M9", 958.230, 24.640],
  ["M9", 952.830, 12.640],
  ["M9", 952.830, 16.640],
  ["M9", 952.830, 20.640],
  ["M9", 952.830, 24.640],
  ["M9", 963.630, 62.640],
  ["M9", 963.630, 66.640],
  ["M9", 963.630, 70.640],
  ["M9", 963.630, 74.640],
  ["M9", 958.230, 62.640],
  ["M9", 958.230, 66.640],
  ["M9", 958.230, 70.640],
  ["M9", 958.230, 74.640],
  ["M9", 952.830, 62.640],
  ["M9", 952.830, 66.640],
  ["M9", 952.830, 70.640],
  ["M9", 952.830, 74.640],
  ["M9", 963.630, 112.640],
  ["M9", 963.630, 116.640],
  ["M9", 963.630, 120.640],
  ["M9", 963.630, 124.640],
  ["M9", 958.230, 112.640],
  ["M9", 958.230, 116.640],
  ["M9", 958.230, 120.640],
  ["M9", 958.230, 124.640],
  ["M9", 952.830, 112.640],
  ["M9", 952.830, 116.640],
  ["M9", 952.830, 120.640],
  ["M9", 952.830, 124.640],
  ["M9", 963.630, 162.640],
  ["M9", 963.630, 166.640],
  ["M9", 963.630, 170.640],
  ["M9", 963.630, 174.640],
  ["M9", 958.230, 162.640],
  ["M9", 958.230, 166.640],
  ["M9", 958.230, 170.640],
  ["M9", 958.230, 174.640],
  ["M9", 952.830, 162.640],
  ["M9", 952.830, 166.640],
  ["M9", 952.830, 170.640],
  ["M9", 952.830, 174.640],
  ["M9", 963.630, 212.640],
  ["M9", 963.630, 216.640],
  ["M9", 963.630, 220.640],
  ["M9", 963.630, 224.640],
  ["M9", 958.230, 212.640],
  ["M9", 958.230, 216.640],
  ["M9", 958.230, 220.640],
  ["M9", 958.230, 224.640],
  ["M9", 952.830, 212.640],
  ["M9", 952.830, 216.640],
  ["M9", 952.830, 220.640],
  ["M9", 952.830, 224.640],
  ["M9", 963.630, 262.640],
  ["M9", 963.630, 266.640],
  ["M9", 963.630, 270.640],
  ["M9", 963.630, 274.640],
  ["M9", 958.230, 262.640],
  ["M9", 958.230, 266.640],
  ["M9", 958.230, 270.640],
  ["M9", 958.230, 274.640],
  ["M9", 952.830, 262.640],
  ["M9", 952.830, 266.640],
  ["M9", 952.830, 270.640],
  ["M9", 952.830, 274.640]
]
