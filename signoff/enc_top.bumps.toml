# Bumps of enc_top: 60 VDD and 60 VSS, 50.0 um pitch
[power]
sources.VDD = [
  ["M9", 21.330, 13.180],
  ["M9", 21.330, 17.180],
  ["M9", 21.330, 21.180],
  ["M9", 21.330, 25.180],
  ["M9", 15.930, 13.180],
  ["M9", 15.930, 17.180],
  ["M9", 15.930, 21.180],
  ["M9", 15.930, 25.180],
  ["M9", 10.530, 13.180],
  ["M9", 10.530, 17.180],
  ["M9", 10.530, 21.180],
  ["M9", 10.530, 25.180],
  ["M9", 21.330, 63.180],
  ["M9", 21.330, 67.180],
  ["M9", 21.330, 71.180],
  ["M9", 21.330, 75.180],
  ["M9", 15.930, 63.180],
  ["M9", 15.930, 67.180],
  ["M9", 15.930, 71.180],
  ["M9", 15.930, 75.180],
  ["M9", 10.530, 63.180],
  ["M9", 10.530, 67.180],
  ["M9", 10.530, 71.180],
  ["M9", 10.530, 75.180],
  ["M9", 21.330, 113.180],
  ["M9", 21.330, 117.180],
  ["M9", 21.330, 121.180],
  ["M9", 21.330, 125.180],
  ["M9", 15.930, 113.180],
  ["M9", 15.930, 117.180],
  ["M9", 15.930, 121.180],
  ["M9", 15.930, 125.180],
  ["M9", 10.530, 113.180],
  ["M9", 10.530, 117.180],
  ["M9", 10.530, 121.180],
  ["M9", 10.530, 125.180],
  ["M9", 21.330, 163.180],
  ["M9", 21.330, 167.180],
  ["M9", 21.330, 171.180],
  ["M9", 21.330, 175.180],
  ["M9", 15.930, 163.180],
  ["M9", 15.930, 167.180],
  ["M9", 15.930, 171.180],
  ["M9", 15.930, 175.180],
  ["M9", 10.530, 163.180],
  ["M9", 10.530, 167.180],
  ["M9", 10.530, 171.180],
  ["M9", 10.530, 175.180],
  ["M9", 21.330, 213.180],
  ["M9", 21.330, 217.180],
  ["M9", 21.330, 221.180],
  ["M9", 21.330, 225.180],
  ["M9", 15.930, 213.180],
  ["M9", 15.930, 217.180],
  ["M9", 15.930, 221.180],
  ["M9", 15.930, 225.180],
  ["M9", 10.530, 213.180],
  ["M9", 10.530, 217.180],
  ["M9", 10.530, 221.180],
  ["M9", 10.530, 225.180],
  ["M9", 21.330, 263.180],
  ["M9", 21.330, 267.180],
  ["M9", 21.330, 271.180],
  ["M9", 21.330, 275.180],
  ["M9", 15.930, 263.180],
  ["M9", 15.930, 267.180],
  ["M9", 15.930, 271.180],
  ["M9", 15.930, 275.180],
  ["M9", 10.530, 263.180],
  ["M9", 10.530, 267.180],
  ["M9", 10.530, 271.180],
  ["M9", 10.530, 275.180],
  ["M9", 118.530, 13.180],
  ["M9", 118.530, 17.180],
  ["M9", 118.530, 21.180],
  ["M9", 118.530, 25.180],
  ["M9", 113.130, 13.180],
  ["M9", 113.130, 17.180],
  ["M9", 113.130, 21.180],
  ["M9", 113.130, 25.180],
  ["M9", 107.730, 13.180],
  ["M9", 107.730, 17.180],
  ["M9", 107.730, 21.180],
  ["M9", 107.730, 25.180],
  ["M9", 118.530, 63.180],
  ["M9", 118.530, 67.180],
  ["M9", 118.530, 71.180],
  ["M9", 118.530, 75.180],
  ["M9", 113.130, 63.180],
  ["M9", 113.130, 67.180],
  ["M9", 113.130, 71.180],
  ["M9", 113.130, 75.180],
  ["M9", 107.730, 63.180],
  ["M9", 107.730, 67.180],
  ["M9", 107.730, 71.180],
  ["M9", 107.730, 75.180],
  ["M9", 118.530, 113.180],
  ["M9", 118.530, 117.180],
  ["M9", 118.530, 121.180],
  ["M9", 118.530, 125.180],
  ["M9", 113.130, 113.180],
  ["M9", 113.130, 117.180],
  ["M9", 113.130, 121.180],
  ["M9", 113.130, 125.180],
  ["M9", 107.730, 113.180],
  ["M9", 107.730, 117.180],
  ["M9", 107.730, 121.180],
  ["M9", 107.730, 125.180],
  ["M9", 118.530, 163.180],
  ["M9", 118.530, 167.180],
  ["M9", 118.530, 171.180],
  ["M9", 118.530, 175.180],
  ["M9", 113.130, 163.180],
  ["M9", 113.130, 167.180],
  ["M9", 113.130, 171.180],
  ["M9", 113.130, 175.180],
  ["M9", 107.730, 163.180],
  ["M9", 107.730, 167.180],
  ["M9", 107.730, 171.180],
  ["M9", 107.730, 175.180],
  ["M9", 118.530, 213.180],
  ["M9", 118.530, 217.180],
  ["M9", 118.530, 221.180],
  ["M9", 118.530, 225.180],
  ["M9", 113.130, 213.180],
  ["M9", 113.130, 217.180],
  ["M9", 113.130, 221.180],
  ["M9", 113.130, 225.180],
  ["M9", 107.730, 213.180],
  ["M9", 107.730, 217.180],
  ["M9", 107.730, 221.180],
  ["M9", 107.730, 225.180],
  ["M9", 118.530, 263.180],
  ["M9", 118.530, 267.180],
  ["M9", 118.530, 271.180],
  ["M9", 118.530, 275.180],
  ["M9", 113.130, 263.180],
  ["M9", 113.130, 267.180],
  ["M9", 113.130, 271.180],
  ["M9", 113.130, 275.180],
  ["M9", 107.730, 263.180],
  ["M9", 107.730, 267.180],
  ["M9", 107.730, 271.180],
  ["M9", 107.730, 275.180],
  ["M9", 221.130, 13.180],
  ["M9", 221.130, 17.180],
  ["M9", 221.130, 21.180],
  ["M9", 221.130, 25.180],
  ["M9", 215.730, 13.180],
  ["M9", 215.730, 17.180],
  ["M9", 215.730, 21.180],
  ["M9", 215.730, 25.180],
  ["M9", 210.330, 13.180],
  ["M9", 210.330, 17.180],
  ["M9", 210.330, 21.180],
  ["M9", 210.330, 25.180],
  ["M9", 221.130, 63.180],
  ["M9", 221.130, 67.180],
  ["M9", 221.130, 71.180],
  ["M9", 221.130, 75.180],
  ["M9", 215.730, 63.180],
  ["M9", 215.730, 67.180],
  ["M9", 215.730, 71.180],
  ["M9", 215.730, 75.180],
  ["M9", 210.330, 63.180],
  ["M9", 210.330, 67.180],
  ["M9", 210.330, 71.180],
  ["M9", 210.330, 75.180],
  ["M9", 221.130, 113.180],
  ["M9", 221.130, 117.180],
  ["M9", 221.130, 121.180],
  ["M9", 221.130, 125.180],
  ["M9", 215.730, 113.180],
  ["M9", 215.730, 117.180],
  ["M9", 215.730, 121.180],
  ["M9", 215.730, 125.180],
  ["M9", 210.330, 113.180],
  ["M9", 210.330, 117.180],
  ["M9", 210.330, 121.180],
  ["M9", 210.330, 125.180],
  ["M9", 221.130, 163.180],
  ["M9", 221.130, 167.180],
  ["M9", 221.130, 171.180],
  ["M9", 221.130, 175.180],
  ["M9", 215.730, 163.180],
  ["M9", 215.730, 167.180],
  ["M9", 215.730, 171.180],
  ["M9", 215.730, 175.180],
  ["M9", 210.330, 163.180],
  ["M9", 210.330, 167.180],
  ["M9", 210.330, 171.180],
  ["M9", 210.330, 175.180],
  ["M9", 221.130, 213.180],
  ["M9", 221.130, 217.180],
  ["M9", 221.130, 221.180],
  ["M9", 221.130, 225.180],
  ["M9", 215.730, 213.180],
  ["M9", 215.730, 217.180],
  ["M9", 215.730, 221.180],
  ["M9", 215.730, 225.180],
  ["M9", 210.330, 213.180],
  ["M9", 210.330, 217.180],
  ["M9", 210.330, 221.180],
  ["M9", 210.330, 225.180],
  ["M9", 221.130, 263.180],
  ["M9", 221.130, 267.180],
  ["M9", 221.130, 271.180],
  ["M9", 221.130, 275.180],
  ["M9", 215.730, 263.180],
  ["M9", 215.730, 267.180],
  ["M9", 215.730, 271.180],
  ["M9", 215.730, 275.180],
  ["M9", 210.330, 263.180],
  ["M9", 210.330, 267.180],
  ["M9", 210.330, 271.180],
  ["M9", 210.330, 275.180],
  ["M9", 318.330, 13.180],
  ["M9", 318.330, 17.180],
  ["M9", 318.330, 21.180],
  ["M9", 318.330, 25.180],
  ["M9", 312.930, 13.180],
  ["M9", 312.930, 17.180],
  ["M9", 312.930, 21.180],
  ["M9", 312.930, 25.180],
  ["M9", 307.530, 13.180],
  ["M9", 307.530, 17.180],
  ["M9", 307.530, 21.180],
  ["M9", 307.530, 25.180],
  ["M9", 318.330, 63.180],
  ["M9", 318.330, 67.180],
  ["M9", 318.330, 71.180],
  ["M9", 318.330, 75.180],
  ["M9", 312.930, 63.180],
  ["M9", 312.930, 67.180],
  ["M9", 312.930, 71.180],
  ["M9", 312.930, 75.180],
  ["M9", 307.530, 63.180],
  ["M9", 307.530, 67.180],
  ["M9", 307.530, 71.180],
  ["M9", 307.530, 75.180],
  ["M9", 318.330, 113.180],
  ["M9", 318.330, 117.180],
  ["M9", 318.330, 121.180],
  ["M9", 318.330, 125.180],
  ["M9", 312.930, 113.180],
  ["M9", 312.930, 117.180],
  ["M9", 312.930, 121.180],
  ["M9", 312.930, 125.180],
  ["M9", 307.530, 113.180],
  ["M9", 307.530, 117.180],
  ["M9", 307.530, 121.180],
  ["M9", 307.530, 125.180],
  ["M9", 318.330, 163.180],
  ["M9", 318.330, 167.180],
  ["M9", 318.330, 171.180],
  ["M9", 318.330, 175.180],
  ["M9", 312.930, 163.180],
  ["M9", 312.930, 167.180],
  ["M9", 312.930, 171.180],
  ["M9", 312.930, 175.180],
  ["M9", 307.530, 163.180],
  ["M9", 307.530, 167.180],
  ["M9", 307.530, 171.180],
  ["M9", 307.530, 175.180],
  ["M9", 318.330, 213.180],
  ["M9", 318.330, 217.180],
  ["M9", 318.330, 221.180],
  ["M9", 318.330, 225.180],
  ["M9", 312.930, 213.180],
  ["M9", 312.930, 217.180],
  ["M9", 312.930, 221.180],
  ["M9", 312.930, 225.180],
  ["M9", 307.530, 213.180],
  ["M9", 307.530, 217.180],
  ["M9", 307.530, 221.180],
  ["M9", 307.530, 225.180],
  ["M9", 318.330, 263.180],
  ["M9", 318.330, 267.180],
  ["M9", 318.330, 271.180],
  ["M9", 318.330, 275.180],
  ["M9", 312.930, 263.180],
  ["M9", 312.930, 267.180],
  ["M9", 312.930, 271.180],
  ["M9", 312.930, 275.180],
  ["M9", 307.530, 263.180],
  ["M9", 307.530, 267.180],
  ["M9", 307.530, 271.180],
  ["M9", 307.530, 275.180],
  ["M9", 420.930, 13.180],
  ["M9", 420.930, 17.180],
  ["M9", 420.930, 21.180],
  ["M9", 420.930, 25.180],
  ["M9", 415.530, 13.180],
  ["M9", 415.530, 17.180],
  ["M9", 415.530, 21.180],
  ["M9", 415.530, 25.180],
  ["M9", 410.130, 13.180],
  ["M9", 410.130, 17.180],
  ["M9", 410.130, 21.180],
  ["M9", 410.130, 25.180],
  ["M9", 420.930, 63.180],
  ["M9", 420.930, 67.180],
  ["M9", 420.930, 71.180],
  ["M9", 420.930, 75.180],
  ["M9", 415.530, 63.180],
  ["M9", 415.530, 67.180],
  ["M9", 415.530, 71.180],
  ["M9", 415.530, 75.180],
  ["M9", 410.130, 63.180],
  ["M9", 410.130, 67.180],
  ["M9", 410.130, 71.180],
  ["M9", 410.130, 75.180],
  ["M9", 420.930, 113.180],
  ["M9", 420.930, 117.180],
  ["M9", 420.930, 121.180],
  ["M9", 420.930, 125.180],
  ["M9", 415.530, 113.180],
  ["M9", 415.530, 117.180],
  ["M9", 415.530, 121.180],
  ["M9", 415.530, 125.180],
  ["M9", 410.130, 113.180],
  ["M9", 410.130, 117.180],
  ["M9", 410.130, 121.180],
  ["M9", 410.130, 125.180],
  ["M9", 420.930, 163.180],
  ["M9", 420.930, 167.180],
  ["M9", 420.930, 171.180],
  ["M9", 420.930, 175.180],
  ["M9", 415.530, 163.180],
  ["M9", 415.530, 167.180],
  ["M9", 415.530, 171.180],
  ["M9", 415.530, 175.180],
  ["M9", 410.130, 163.180],
  ["M9", 410.130, 167.180],
  ["M9", 410.130, 171.180],
  ["M9", 410.130, 175.180],
  ["M9", 420.930, 213.180],
  ["M9", 420.930, 217.180],
  ["M9", 420.930, 221.180],
  ["M9", 420.930, 225.180],
  ["M9", 415.530, 213.180],
  ["M9", 415.530, 217.180],
  ["M9", 415.530, 221.180],
  ["M9", 415.530, 225.180],
  ["M9", 410.130, 213.180],
  ["M9", 410.130, 217.180],
  ["M9", 410.130, 221.180],
  ["M9", 410.130, 225.180],
  ["M9", 420.930, 263.180],
  ["M9", 420.930, 267.180],
  ["M9", 420.930, 271.180],
  ["M9", 420.930, 275.180],
  ["M9", 415.530, 263.180],
  ["M9", 415.530, 267.180],
  ["M9", 415.530, 271.180],
  ["M9", 415.530, 275.180],
  ["M9", 410.130, 263.180],
  ["M9", 410.130, 267.180],
  ["M9", 410.130, 271.180],
  ["M9", 410.130, 275.180],
  ["M9", 518.130, 13.180],
  ["M9", 518.130, 17.180],
  ["M9", 518.130, 21.180],
  ["M9", 518.130, 25.180],
  ["M9", 512.730, 13.180],
  ["M9", 512.730, 17.180],
  ["M9", 512.730, 21.180],
  ["M9", 512.730, 25.180],
  ["M9", 507.330, 13.180],
  ["M9", 507.330, 17.180],
  ["M9", 507.330, 21.180],
  ["M9", 507.330, 25.180],
  ["M9", 518.130, 63.180],
  ["M9", 518.130, 67.180],
  ["M9", 518.130, 71.180],
  ["M9", 518.130, 75.180],
  ["M9", 512.730, 63.180],
  ["M9", 512.730, 67.180],
  ["M9", 512.730, 71.180],
  ["M9", 512.730, 75.180],
  ["M9", 507.330, 63.180],
  ["M9", 507.330, 67.180],
  ["M9", 507.330, 71.180],
  ["M9", 507.330, 75.180],
  ["M9", 518.130, 113.180],
  ["M9", 518.130, 117.180],
  ["M9", 518.130, 121.180],
  ["M9", 518.130, 125.180],
  ["M9", 512.730, 113.180],
  ["M9", 512.730, 117.180],
  ["M9", 512.730, 121.180],
  ["M9", 512.730, 125.180],
  ["M9", 507.330, 113.180],
  ["M9", 507.330, 117.180],
  ["M9", 507.330, 121.180],
  ["M9", 507.330, 125.180],
  ["M9", 518.130, 163.180],
  ["M9", 518.130, 167.180],
  ["M9", 518.130, 171.180],
  ["M9", 518.130, 175.180],
  ["M9", 512.730, 163.180],
  ["M9", 512.730, 167.180],
  ["M9", 512.730, 171.180],
  ["M9", 512.730, 175.180],
  ["M9", 507.330, 163.180],
  ["M9", 507.330, 167.180],
  ["M9", 507.330, 171.180],
  ["M9", 507.330, 175.180],
  ["M9", 518.130, 213.180],
  ["M9", 518.130, 217.180],
  ["M9", 518.130, 221.180],
  ["M9", 518.130, 225.180],
  ["M9", 512.730, 213.180],
  ["M9", 512.730, 217.180],
  ["M9", 512.730, 221.180],
  ["M9", 512.730, 225.180],
  ["M9", 507.330, 213.180],
  ["M9", 507.330, 217.180],
  ["M9", 507.330, 221.180],
  ["M9", 507.330, 225.180],
  ["M9", 518.130, 263.180],
  ["M9", 518.130, 267.180],
  ["M9", 518.130, 271.180],
  ["M9", 518.130, 275.180],
  ["M9", 512.730, 263.180],
  ["M9", 512.730, 267.180],
  ["M9", 512.730, 271.180],
  ["M9", 512.730, 275.180],
  ["M9", 507.330, 263.180],
  ["M9", 507.330, 267.180],
  ["M9", 507.330, 271.180],
  ["M9", 507.330, 275.180],
  ["M9", 620.730, 13.180],
  ["M9", 620.730, 17.180],
  ["M9", 620.730, 21.180],
  ["M9", 620.730, 25.180],
  ["M9", 615.330, 13.180],
  ["M9", 615.330, 17.180],
  ["M9", 615.330, 21.180],
  ["M9", 615.330, 25.180],
  ["M9", 609.930, 13.180],
  ["M9", 609.930, 17.180],
  ["M9", 609.930, 21.180],
  ["M9", 609.930, 25.180],
  ["M9", 620.730, 63.180],
  ["M9", 620.730, 67.180],
  ["M9", 620.730, 71.180],
  ["M9", 620.730, 75.180],
  ["M9", 615.330, 63.180],
  ["M9", 615.330, 67.180],
  ["M9", 615.330, 71.180],
  ["M9", 615.330, 75.180],
  ["M9", 609.930, 63.180],
  ["M9", 609.930, 67.180],
  ["M9", 609.930, 71.180],
  ["M9", 609.930, 75.180],
  ["M9", 620.730, 113.180],
  ["M9", 620.730, 117.180],
  ["M9", 620.730, 121.180],
  ["M9", 620.730, 125.180],
  ["M9", 615.330, 113.180],
  ["M9", 615.330, 117.180],
  ["M9", 615.330, 121.180],
  ["M9", 615.330, 125.180],
  ["M9", 609.930, 113.180],
  ["M9", 609.930, 117.180],
  ["M9", 609.930, 121.180],
  ["M9", 609.930, 125.180],
  ["M9", 620.730, 163.180],
  ["M9", 620.730, 167.180],
  ["M9", 620.730, 171.180],
  ["M9", 620.730, 175.180],
  ["M9", 615.330, 163.180],
  ["M9", 615.330, 167.180],
  ["M9", 615.330, 171.180],
  ["M9", 615.330, 175.180],
  ["M9", 609.930, 163.180],
  ["M9", 609.930, 167.180],
  ["M9", 609.930, 171.180],
  ["M9", 609.930, 175.180],
  ["M9", 620.730, 213.180],
  ["M9", 620.730, 217.180],
  ["M9", 620.730, 221.180],
  ["M9", 620.730, 225.180],
  ["M9", 615.330, 213.180],
  ["M9", 615.330, 217.180],
  ["M9", 615.330, 221.180],
  ["M9", 615.330, 225.180],
  ["M9", 609.930, 213.180],
  ["M9", 609.930, 217.180],
  ["M9", 609.930, 221.180],
  ["M9", 609.930, 225.180],
  ["M9", 620.730, 263.180],
  ["M9", 620.730, 267.180],
  ["M9", 620.730, 271.180],
  ["M9", 620.730, 275.180],
  ["M9", 615.330, 263.180],
  ["M9", 615.330, 267.180],
  ["M9", 615.330, 271.180],
  ["M9", 615.330, 275.180],
  ["M9", 609.930, 263.180],
  ["M9", 609.930, 267.180],
  ["M9", 609.930, 271.180],
  ["M9", 609.930, 275.180],
  ["M9", 717.930, 13.180],
  ["M9", 717.930, 17.180],
  ["M9", 717.930, 21.180],
  ["M9", 717.930, 25.180],
  ["M9", 712.530, 13.180],
  ["M9", 712.530, 17.180],
  ["M9", 712.530, 21.180],
  ["M9", 712.530, 25.180],
  ["M9", 707.130, 13.180],
  ["M9", 707.130, 17.180],
  ["M9", 707.130, 21.180],
  ["M9", 707.130, 25.180],
  ["M9", 717.930, 63.180],
  ["M9", 717.930, 67.180],
  ["M9", 717.930, 71.180],
  ["M9", 717.930, 75.180],
  ["M9", 712.530, 63.180],
  ["M9", 712.530, 67.180],
  ["M9", 712.530, 71.180],
  ["M9", 712.530, 75.180],
  ["M9", 707.130, 63.180],
  ["M9", 707.130, 67.180],
  ["M9", 707.130, 71.180],
  ["M9", 707.130, 75.180],
  ["M9", 717.930, 113.180],
  ["M9", 717.930, 117.180],
  ["M9", 717.930, 121.180],
  ["M9", 717.930, 125.180],
  ["M9", 712.530, 113.180],
  ["M9", 712.530, 117.180],
  ["M9", 712.530, 121.180],
  ["M9", 712.530, 125.180],
  ["M9", 707.130, 113.180],
  ["M9", 707.130, 117.180],
  ["M9", 707.130, 121.180],
  ["M9", 707.130, 125.180],
  ["M9", 717.930, 163.180],
  ["M9", 717.930, 167.180],
  ["M9", 717.930, 171.180],
  ["M9", 717.930, 175.180],
  ["M9", 712.530, 163.180],
  ["M9", 712.530, 167.180],
  ["M9", 712.530, 171.180],
  ["M9", 712.530, 175.180],
  ["M9", 707.130, 163.180],
  ["M9", 707.130, 167.180],
  ["M9", 707.130, 171.180],
  ["M9", 707.130, 175.180],
  ["M9", 717.930, 213.180],
  ["M9", 717.930, 217.180],
  ["M9", 717.930, 221.180],
  ["M9", 717.930, 225.180],
  ["M9", 712.530, 213.180],
  ["M9", 712.530, 217.180],
  ["M9", 712.530, 221.180],
  ["M9", 712.530, 225.180],
  ["M9", 707.130, 213.180],
  ["M9", 707.130, 217.180],
  ["M9", 707.130, 221.180],
  ["M9", 707.130, 225.180],
  ["M9", 717.930, 263.180],
  ["M9", 717.930, 267.180],
  ["M9", 717.930, 271.180],
  ["M9", 717.930, 275.180],
  ["M9", 712.530, 263.180],
  ["M9", 712.530, 267.180],
  ["M9", 712.530, 271.180],
  ["M9", 712.530, 275.180],
  ["M9", 707.130, 263.180],
  ["M9", 707.130, 267.180],
  ["M9", 707.130, 271.180],
  ["M9", 707.130, 275.180],
  ["M9", 820.530, 13.180],
  ["M9", 820.530, 17.180],
  ["M9", 820.530, 21.180],
  ["M9", 820.530, 25.180],
  ["M9", 815.130, 13.180],
  ["M9", 815.130, 17.180],
  ["M9", 815.130, 21.180],
  ["M9", 815.130, 25.180],
  ["M9", 809.730, 13.180],
  ["M9", 809.730, 17.180],
  ["M9", 809.730, 21.180],
  ["M9", 809.730, 25.180],
  ["M9", 820.530, 63.180],
  ["M9", 820.530, 67.180],
  ["M9", 820.530, 71.180],
  ["M9", 820.530, 75.180],
  ["M9", 815.130, 63.180],
  ["M9", 815.130, 67.180],
  ["M9", 815.130, 71.180],
  ["M9", 815.130, 75.180],
  ["M9", 809.730, 63.180],
  ["M9", 809.730, 67.180],
  ["M9", 809.730, 71.180],
  ["M9", 809.730, 75.180],
  ["M9", 820.530, 113.180],
  ["M9", 820.530, 117.180],
  ["M9", 820.530, 121.180],
  ["M9", 820.530, 125.180],
  ["M9", 815.130, 113.180],
  ["M9", 815.130, 117.180],
  ["M9", 815.130, 121.180],
  ["M9", 815.130, 125.180],
  ["M9", 809.730, 113.180],
  ["M9", 809.730, 117.180],
  ["M9", 809.730, 121.180],
  ["M9", 809.730, 125.180],
  ["M9", 820.530, 163.180],
  ["M9", 820.530, 167.180],
  ["M9", 820.530, 171.180],
  ["M9", 820.530, 175.180],
  ["M9", 815.130, 163.180],
  ["M9", 815.130, 167.180],
  ["M9", 815.130, 171.180],
  ["M9", 815.130, 175.180],
  ["M9", 809.730, 163.180],
  ["M9", 809.730, 167.180],
  ["M9", 809.730, 171.180],
  ["M9", 809.730, 175.180],
  ["M9", 820.530, 213.180],
  ["M9", 820.530, 217.180],
  ["M9", 820.530, 221.180],
  ["M9", 820.530, 225.180],
  ["M9", 815.130, 213.180],
  ["M9", 815.130, 217.180],
  ["M9", 815.130, 221.180],
  ["M9", 815.130, 225.180],
  ["M9", 809.730, 213.180],
  ["M9", 809.730, 217.180],
  ["M9", 809.730, 221.180],
  ["M9", 809.730, 225.180],
  ["M9", 820.530, 263.180],
  ["M9", 820.530, 267.180],
  ["M9", 820.530, 271.180],
  ["M9", 820.530, 275.180],
  ["M9", 815.130, 263.180],
  ["M9", 815.130, 267.180],
  ["M9", 815.130, 271.180],
  ["M9", 815.130, 275.180],
  ["M9", 809.730, 263.180],
  ["M9", 809.730, 267.180],
  ["M9", 809.730, 271.180],
  ["M9", 809.730, 275.180],
  ["M9", 917.730, 13.180],
  ["M9", 917.730, 17.180],
  ["M9", 917.730, 21.180],
  ["M9", 917.730, 25.180],
  ["M9", 912.330, 13.180],
  ["M9", 912.330, 17.180],
  ["M9", 912.330, 21.180],
  ["M9", 912.330, 25.180],
  ["M9", 906.930, 13.180],
  ["M9", 906.930, 17.180],
  ["M9", 906.930, 21.180],
  ["M9", 906.930, 25.180],
  ["M9", 917.730, 63.180],
  ["M9", 917.730, 67.180],
  ["M9", 917.730, 71.180],
  ["M9", 917.730, 75.180],
  ["M9", 912.330, 63.180],
  ["M9", 912.330, 67.180],
  ["M9", 912.330, 71.180],
  ["M9", 912.330, 75.180],
  ["M9", 906.930, 63.180],
  ["M9", 906.930, 67.180],
  ["M9", 906.930, 71.180],
  ["M9", 906.930, 75.180],
  ["M9", 917.730, 113.180],
  ["M9", 917.730, 117.180],
  ["M9", 917.730, 121.180],
  ["M9", 917.730, 125.180],
  ["M9", 912.330, 113.180],
  ["M9", 912.330, 117.180],
  ["M9", 912.330, 121.180],
  ["M9", 912.330, 125.180],
  ["M9", 906.930, 113.180],
  ["M9", 906.930, 117.180],
  ["M9", 906.930, 121.180],
  ["M9", 906.930, 125.180],
  ["M9", 917.730, 163.180],
  ["M9", 917.730, 167.180],
  ["M9", 917.730, 171.180],
  ["M9", 917.730, 175.180],
  ["M9", 912.330, 163.180],
  ["M9", 912.330, 167.180],
  ["M9", 912.330, 171.180],
  ["M9", 912.330, 175.180],
  ["M9", 906.930, 163.180],
  ["M9", 906.930, 167.180],
  ["M9", 906.930, 171.180],
  ["M9", 906.930, 175.180],
  ["M9", 917.730, 213.180],
  ["M9", 917.730, 217.180],
  ["M9", 917.730, 221.180],
  ["M9", 917.730, 225.180],
  ["M9", 912.330, 213.180],
  ["M9", 912.330, 217.180],
  ["M9", 912.330, 221.180],
  ["M9", 912.330, 225.180],
  ["M9", 906.930, 213.180],
  ["M9", 906.930, 217.180],
  ["M9", 906.930, 221.180],
  ["M9", 906.930, 225.180],
  ["M9", 917.730, 263.180],
  ["M9", 917.730, 267.180],
  ["M9", 917.730, 271.180],
  ["M9", 917.730, 275.180],
  ["M9", 912.330, 263.180],
  ["M9", 912.330, 267.180],
  ["M9", 912.330, 271.180],
  ["M9", 912.330, 275.180],
  ["M9", 906.930, 263.180],
  ["M9", 906.930, 267.180],
  ["M9", 906.930, 271.180],
  ["M9", 906.930, 275.180]
]
sources.VSS = [
  ["M9", 67.230, 13.180],
  ["M9", 67.230, 17.180],
  ["M9", 67.230, 21.180],
  ["M9", 67.230, 25.180],
  ["M9", 61.830, 13.180],
  ["M9", 61.830, 17.180],
  ["M9", 61.830, 21.180],
  ["M9", 61.830, 25.180],
  ["M9", 56.430, 13.180],
  ["M9", 56.430, 17.180],
  ["M9", 56.430, 21.180],
  ["M9", 56.430, 25.180],
  ["M9", 67.230, 63.180],
  ["M9", 67.230, 67.180],
  ["M9", 67.230, 71.180],
  ["M9", 67.230, 75.180],
  ["M9", 61.830, 63.180],
  ["M9", 61.830, 67.180],
  ["M9", 61.830, 71.180],
  ["M9", 61.830, 75.180],
  ["M9", 56.430, 63.180],
  ["M9", 56.430, 67.180],
  ["M9", 56.430, 71.180],
  ["M9", 56.430, 75.180],
  ["M9", 67.230, 113.180],
  ["M9", 67.230, 117.180],
  ["M9", 67.230, 121.180],
  ["M9", 67.230, 125.180],
  ["M9", 61.830, 113.180],
  ["M9", 61.830, 117.180],
  ["M9", 61.830, 121.180],
  ["M9", 61.830, 125.180],
  ["M9", 56.430, 113.180],
  ["M9", 56.430, 117.180],
  ["M9", 56.430, 121.180],
  ["M9", 56.430, 125.180],
  ["M9", 67.230, 163.180],
  ["M9", 67.230, 167.180],
  ["M9", 67.230, 171.180],
  ["M9", 67.230, 175.180],
  ["M9", 61.830, 163.180],
  ["M9", 61.830, 167.180],
  ["M9", 61.830, 171.180],
  ["M9", 61.830, 175.180],
  ["M9", 56.430, 163.180],
  ["M9", 56.430, 167.180],
  ["M9", 56.430, 171.180],
  ["M9", 56.430, 175.180],
  ["M9", 67.230, 213.180],
  ["M9", 67.230, 217.180],
  ["M9", 67.230, 221.180],
  ["M9", 67.230, 225.180],
  ["M9", 61.830, 213.180],
  ["M9", 61.830, 217.180],
  ["M9", 61.830, 221.180],
  ["M9", 61.830, 225.180],
  ["M9", 56.430, 213.180],
  ["M9", 56.430, 217.180],
  ["M9", 56.430, 221.180],
  ["M9", 56.430, 225.180],
  ["M9", 67.230, 263.180],
  ["M9", 67.230, 267.180],
  ["M9", 67.230, 271.180],
  ["M9", 67.230, 275.180],
  ["M9", 61.830, 263.180],
  ["M9", 61.830, 267.180],
  ["M9", 61.830, 271.180],
  ["M9", 61.830, 275.180],
  ["M9", 56.430, 263.180],
  ["M9", 56.430, 267.180],
  ["M9", 56.430, 271.180],
  ["M9", 56.430, 275.180],
  ["M9", 169.830, 13.180],
  ["M9", 169.830, 17.180],
  ["M9", 169.830, 21.180],
  ["M9", 169.830, 25.180],
  ["M9", 164.430, 13.180],
  ["M9", 164.430, 17.180],
  ["M9", 164.430, 21.180],
  ["M9", 164.430, 25.180],
  ["M9", 159.030, 13.180],
  ["M9", 159.030, 17.180],
  ["M9", 159.030, 21.180],
  ["M9", 159.030, 25.180],
  ["M9", 169.830, 63.180],
  ["M9", 169.830, 67.180],
  ["M9", 169.830, 71.180],
  ["M9", 169.830, 75.180],
  ["M9", 164.430, 63.180],
  ["M9", 164.430, 67.180],
  ["M9", 164.430, 71.180],
  ["M9", 164.430, 75.180],
  ["M9", 159.030, 63.180],
  ["M9", 159.030, 67.180],
  ["M9", 159.030, 71.180],
  ["M9", 159.030, 75.180],
  ["M9", 169.830, 113.180],
  ["M9", 169.830, 117.180],
  ["M9", 169.830, 121.180],
  ["M9", 169.830, 125.180],
  ["M9", 164.430, 113.180],
  ["M9", 164.430, 117.180],
  ["M9", 164.430, 121.180],
  ["M9", 164.430, 125.180],
  ["M9", 159.030, 113.180],
  ["M9", 159.030, 117.180],
  ["M9", 159.030, 121.180],
  ["M9", 159.030, 125.180],
  ["M9", 169.830, 163.180],
  ["M9", 169.830, 167.180],
  ["M9", 169.830, 171.180],
  ["M9", 169.830, 175.180],
  ["M9", 164.430, 163.180],
  ["M9", 164.430, 167.180],
  ["M9", 164.430, 171.180],
  ["M9", 164.430, 175.180],
  ["M9", 159.030, 163.180],
  ["M9", 159.030, 167.180],
  ["M9", 159.030, 171.180],
  ["M9", 159.030, 175.180],
  ["M9", 169.830, 213.180],
  ["M9", 169.830, 217.180],
  ["M9", 169.830, 221.180],
  ["M9", 169.830, 225.180],
  ["M9", 164.430, 213.180],
  ["M9", 164.430, 217.180],
  ["M9", 164.430, 221.180],
  ["M9", 164.430, 225.180],
  ["M9", 159.030, 213.180],
  ["M9", 159.030, 217.180],
  ["M9", 159.030, 221.180],
  ["M9", 159.030, 225.180],
  ["M9", 169.830, 263.180],
  ["M9", 169.830, 267.180],
  ["M9", 169.830, 271.180],
  ["M9", 169.830, 275.180],
  ["M9", 164.430, 263.180],
  ["M9", 164.430, 267.180],
  ["M9", 164.430, 271.180],
  ["M9", 164.430, 275.180],
  ["M9", 159.030, 263.180],
  ["M9", 159.030, 267.180],
  ["M9", 159.030, 271.180],
  ["M9", 159.030, 275.180],
  ["M9", 267.030, 13.180],
  ["M9", 267.030, 17.180],
  ["M9", 267.030, 21.180],
  ["M9", 267.030, 25.180],
  ["M9", 261.630, 13.180],
  ["M9", 261.630, 17.180],
  ["M9", 261.630, 21.180],
  ["M9", 261.630, 25.180],
  ["M9", 256.230, 13.180],
  ["M9", 256.230, 17.180],
  ["M9", 256.230, 21.180],
  ["M9", 256.230, 25.180],
  ["M9", 267.030, 63.180],
  ["M9", 267.030, 67.180],
  ["M9", 267.030, 71.180],
  ["M9", 267.030, 75.180],
  ["M9", 261.630, 63.180],
  ["M9", 261.630, 67.180],
  ["M9", 261.630, 71.180],
  ["M9", 261.630, 75.180],
  ["M9", 256.230, 63.180],
  ["M9", 256.230, 67.180],
  ["M9", 256.230, 71.180],
  ["M9", 256.230, 75.180],
  ["M9", 267.030, 113.180],
  ["M9", 267.030, 117.180],
  ["M9", 267.030, 121.180],
  ["M9", 267.030, 125.180],
  ["M9", 261.630, 113.180],
  ["M9", 261.630, 117.180],
  ["M9", 261.630, 121.180],
  ["M9", 261.630, 125.180],
  ["M9", 256.230, 113.180],
  ["M9", 256.230, 117.180],
  ["M9", 256.230, 121.180],
  ["M9", 256.230, 125.180],
  ["M9", 267.030, 163.180],
  ["M9", 267.030, 167.180],
  ["M9", 267.030, 171.180],
  ["M9", 267.030, 175.180],
  ["M9", 261.630, 163.180],
  ["M9", 261.630, 167.180],
  ["M9", 261.630, 171.180],
  ["M9", 261.630, 175.180],
  ["M9", 256.230, 163.180],
  ["M9", 256.230, 167.180],
  ["M9", 256.230, 171.180],
  ["M9", 256.230, 175.180],
  ["M9", 267.030, 213.180],
  ["M9", 267.030, 217.180],
  ["M9", 267.030, 221.180],
  ["M9", 267.030, 225.180],
  ["M9", 261.630, 213.180],
  ["M9", 261.630, 217.180],
  ["M9", 261.630, 221.180],
  ["M9", 261.630, 225.180],
  ["M9", 256.230, 213.180],
  ["M9", 256.230, 217.180],
  ["M9", 256.230, 221.180],
  ["M9", 256.230, 225.180],
  ["M9", 267.030, 263.180],
  ["M9", 267.030, 267.180],
  ["M9", 267.030, 271.180],
  ["M9", 267.030, 275.180],
  ["M9", 261.630, 263.180],
  ["M9", 261.630, 267.180],
  ["M9", 261.630, 271.180],
  ["M9", 261.630, 275.180],
  ["M9", 256.230, 263.180],
  ["M9", 256.230, 267.180],
  ["M9", 256.230, 271.180],
  ["M9", 256.230, 275.180],
  ["M9", 369.630, 13.180],
  ["M9", 369.630, 17.180],
  ["M9", 369.630, 21.180],
  ["M9", 369.630, 25.180],
  ["M9", 364.230, 13.180],
  ["M9", 364.230, 17.180],
  ["M9", 364.230, 21.180],
  ["M9", 364.230, 25.180],
  ["M9", 358.830, 13.180],
  ["M9", 358.830, 17.180],
  ["M9", 358.830, 21.180],
  ["M9", 358.830, 25.180],
  ["M9", 369.630, 63.180],
  ["M9", 369.630, 67.180],
  ["M9", 369.630, 71.180],
  ["M9", 369.630, 75.180],
  ["M9", 364.230, 63.180],
  ["M9", 364.230, 67.180],
  ["M9", 364.230, 71.180],
  ["M9", 364.230, 75.180],
  ["M9", 358.830, 63.180],
  ["M9", 358.830, 67.180],
  ["M9", 358.830, 71.180],
  ["M9", 358.830, 75.180],
  ["M9", 369.630, 113.180],
  ["M9", 369.630, 117.180],
  ["M9", 369.630, 121.180],
  ["M9", 369.630, 125.180],
  ["M9", 364.230, 113.180],
  ["M9", 364.230, 117.180],
  ["M9", 364.230, 121.180],
  ["M9", 364.230, 125.180],
  ["M9", 358.830, 113.180],
  ["M9", 358.830, 117.180],
  ["M9", 358.830, 121.180],
  ["M9", 358.830, 125.180],
  ["M9", 369.630, 163.180],
  ["M9", 369.630, 167.180],
  ["M9", 369.630, 171.180],
  ["M9", 369.630, 175.180],
  ["M9", 364.230, 163.180],
  ["M9", 364.230, 167.180],
  ["M9", 364.230, 171.180],
  ["M9", 364.230, 175.180],
  ["M9", 358.830, 163.180],
  ["M9", 358.830, 167.180],
  ["M9", 358.830, 171.180],
  ["M9", 358.830, 175.180],
  ["M9", 369.630, 213.180],
  ["M9", 369.630, 217.180],
  ["M9", 369.630, 221.180],
  ["M9", 369.630, 225.180],
  ["M9", 364.230, 213.180],
  ["M9", 364.230, 217.180],
  ["M9", 364.230, 221.180],
  ["M9", 364.230, 225.180],
  ["M9", 358.830, 213.180],
  ["M9", 358.830, 217.180],
  ["M9", 358.830, 221.180],
  ["M9", 358.830, 225.180],
  ["M9", 369.630, 263.180],
  ["M9", 369.630, 267.180],
  ["M9", 369.630, 271.180],
  ["M9", 369.630, 275.180],
  ["M9", 364.230, 263.180],
  ["M9", 364.230, 267.180],
  ["M9", 364.230, 271.180],
  ["M9", 364.230, 275.180],
  ["M9", 358.830, 263.180],
  ["M9", 358.830, 267.180],
  ["M9", 358.830, 271.180],
  ["M9", 358.830, 275.180],
  ["M9", 466.830, 13.180],
  ["M9", 466.830, 17.180],
  ["M9", 466.830, 21.180],
  ["M9", 466.830, 25.180],
  ["M9", 461.430, 13.180],
  ["M9", 461.430, 17.180],
  ["M9", 461.430, 21.180],
  ["M9", 461.430, 25.180],
  ["M9", 456.030, 13.180],
  ["M9", 456.030, 17.180],
  ["M9", 456.030, 21.180],
  ["M9", 456.030, 25.180],
  ["M9", 466.830, 63.180],
  ["M9", 466.830, 67.180],
  ["M9", 466.830, 71.180],
  ["M9", 466.830, 75.180],
  ["M9", 461.430, 63.180],
  ["M9", 461.430, 67.180],
  ["M9", 461.430, 71.180],
  ["M9", 461.430, 75.180],
  ["M9", 456.030, 63.180],
  ["M9", 456.030, 67.180],
  ["M9", 456.030, 71.180],
  ["M9", 456.030, 75.180],
  ["M9", 466.830, 113.180],
  ["M9", 466.830, 117.180],
  ["M9", 466.830, 121.180],
  ["M9", 466.830, 125.180],
  ["M9", 461.430, 113.180],
  ["M9", 461.430, 117.180],
  ["M9", 461.430, 121.180],
  ["M9", 461.430, 125.180],
  ["M9", 456.030, 113.180],
  ["M9", 456.030, 117.180],
  ["M9", 456.030, 121.180],
  ["M9", 456.030, 125.180],
  ["M9", 466.830, 163.180],
  ["M9", 466.830, 167.180],
  ["M9", 466.830, 171.180],
  ["M9", 466.830, 175.180],
  ["M9", 461.430, 163.180],
  ["M9", 461.430, 167.180],
  ["M9", 461.430, 171.180],
  ["M9", 461.430, 175.180],
  ["M9", 456.030, 163.180],
  ["M9", 456.030, 167.180],
  ["M9", 456.030, 171.180],
  ["M9", 456.030, 175.180],
  ["M9", 466.830, 213.180],
  ["M9", 466.830, 217.180],
  ["M9", 466.830, 221.180],
  ["M9", 466.830, 225.180],
  ["M9", 461.430, 213.180],
  ["M9", 461.430, 217.180],
  ["M9", 461.430, 221.180],
  ["M9", 461.430, 225.180],
  ["M9", 456.030, 213.180],
  ["M9", 456.030, 217.180],
  ["M9", 456.030, 221.180],
  ["M9", 456.030, 225.180],
  ["M9", 466.830, 263.180],
  ["M9", 466.830, 267.180],
  ["M9", 466.830, 271.180],
  ["M9", 466.830, 275.180],
  ["M9", 461.430, 263.180],
  ["M9", 461.430, 267.180],
  ["M9", 461.430, 271.180],
  ["M9", 461.430, 275.180],
  ["M9", 456.030, 263.180],
  ["M9", 456.030, 267.180],
  ["M9", 456.030, 271.180],
  ["M9", 456.030, 275.180],
  ["M9", 569.430, 13.180],
  ["M9", 569.430, 17.180],
  ["M9", 569.430, 21.180],
  ["M9", 569.430, 25.180],
  ["M9", 564.030, 13.180],
  ["M9", 564.030, 17.180],
  ["M9", 564.030, 21.180],
  ["M9", 564.030, 25.180],
  ["M9", 558.630, 13.180],
  ["M9", 558.630, 17.180],
  ["M9", 558.630, 21.180],
  ["M9", 558.630, 25.180],
  ["M9", 569.430, 63.180],
  ["M9", 569.430, 67.180],
  ["M9", 569.430, 71.180],
  ["M9", 569.430, 75.180],
  ["M9", 564.030, 63.180],
  ["M9", 564.030, 67.180],
  ["M9", 564.030, 71.180],
  ["M9", 564.030, 75.180],
  ["M9", 558.630, 63.180],
  ["M9", 558.630, 67.180],
  ["M9", 558.630, 71.180],
  ["M9", 558.630, 75.180],
  ["M9", 569.430, 113.180],
  ["M9", 569.430, 117.180],
  ["M9", 569.430, 121.180],
  ["M9", 569.430, 125.180],
  ["M9", 564.030, 113.180],
  ["M9", 564.030, 117.180],
  ["M9", 564.030, 121.180],
  ["M9", 564.030, 125.180],
  ["M9", 558.630, 113.180],
  ["M9", 558.630, 117.180],
  ["M9", 558.630, 121.180],
  ["M9", 558.630, 125.180],
  ["M9", 569.430, 163.180],
  ["M9", 569.430, 167.180],
  ["M9", 569.430, 171.180],
  ["M9", 569.430, 175.180],
  ["M9", 564.030, 163.180],
  ["M9", 564.030, 167.180],
  ["M9", 564.030, 171.180],
  ["M9", 564.030, 175.180],
  ["M9", 558.630, 163.180],
  ["M9", 558.630, 167.180],
  ["M9", 558.630, 171.180],
  ["M9", 558.630, 175.180],
  ["M9", 569.430, 213.180],
  ["M9", 569.430, 217.180],
  ["M9", 569.430, 221.180],
  ["M9", 569.430, 225.180],
  ["M9", 564.030, 213.180],
  ["M9", 564.030, 217.180],
  ["M9", 564.030, 221.180],
  ["M9", 564.030, 225.180],
  ["M9", 558.630, 213.180],
  ["M9", 558.630, 217.180],
  ["M9", 558.630, 221.180],
  ["M9", 558.630, 225.180],
  ["M9", 569.430, 263.180],
  ["M9", 569.430, 267.180],
  ["M9", 569.430, 271.180],
  ["M9", 569.430, 275.180],
  ["M9", 564.030, 263.180],
  ["M9", 564.030, 267.180],
  ["M9", 564.030, 271.180],
  ["M9", 564.030, 275.180],
  ["M9", 558.630, 263.180],
  ["M9", 558.630, 267.180],
  ["M9", 558.630, 271.180],
  ["M9", 558.630, 275.180],
  ["M9", 666.630, 13.180],
  ["M9", 666.630, 17.180],
  ["M9", 666.630, 21.180],
  ["M9", 666.630, 25.180],
  ["M9", 661.230, 13.180],
  ["M9", 661.230, 17.180],
  ["M9", 661.230, 21.180],
  ["M9", 661.230, 25.180],
  ["M9", 666.630, 63.180],
  ["M9", 666.630, 67.180],
  ["M9", 666.630, 71.180],
  ["M9", 666.630, 75.180],
  ["M9", 661.230, 63.180],
  ["M9", 661.230, 67.180],
  ["M9", 661.230, 71.180],
  ["M9", 661.230, 75.180],
  ["M9", 666.630, 113.180],
  ["M9", 666.630, 117.180],
  ["M9", 666.630, 121.180],
  ["M9", 666.630, 125.180],
  ["M9", 661.230, 113.180],
  ["M9", 661.230, 117.180],
  ["M9", 661.230, 121.180],
  ["M9", 661.230, 125.180],
  ["M9", 666.630, 163.180],
  ["M9", 666.630, 167.180],
  ["M9", 666.630, 171.180],
  ["M9", 666.630, 175.180],
  ["M9", 661.230, 163.180],
  ["M9", 661.230, 167.180],
  ["M9", 661.230, 171.180],
  ["M9", 661.230, 175.180],
  ["M9", 666.630, 213.180],
  ["M9", 666.630, 217.180],
  ["M9", 666.630, 221.180],
  ["M9", 666.630, 225.180],
  ["M9", 661.230, 213.180],
  ["M9", 661.230, 217.180],
  ["M9", 661.230, 221.180],
  ["M9", 661.230, 225.180],
  ["M9", 666.630, 263.180],
  ["M9", 666.630, 267.180],
  ["M9", 666.630, 271.180],
  ["M9", 666.630, 275.180],
  ["M9", 661.230, 263.180],
  ["M9", 661.230, 267.180],
  ["M9", 661.230, 271.180],
  ["M9", 661.230, 275.180],
  ["M9", 769.230, 13.180],
  ["M9", 769.230, 17.180],
  ["M9", 769.230, 21.180],
  ["M9", 769.230, 25.180],
  ["M9", 763.830, 13.180],
  ["M9", 763.830, 17.180],
  ["M9", 763.830, 21.180],
  ["M9", 763.830, 25.180],
  ["M9", 758.430, 13.180],
  ["M9", 758.430, 17.180],
  ["M9", 758.430, 21.180],
  ["M9", 758.430, 25.180],
  ["M9", 769.230, 63.180],
  ["M9", 769.230, 67.180],
  ["M9", 769.230, 71.180],
  ["M9", 769.230, 75.180],
  ["M9", 763.830, 63.180],
  ["M9", 763.830, 67.180],
  ["M9", 763.830, 71.180],
  ["M9", 763.830, 75.180],
  ["M9", 758.430, 63.180],
  ["M9", 758.430, 67.180],
  ["M9", 758.430, 71.180],
  ["M9", 758.430, 75.180],
  ["M9", 769.230, 113.180],
  ["M9", 769.230, 117.180],
  ["M9", 769.230, 121.180],
  ["M9", 769.230, 125.180],
  ["M9", 763.830, 113.180],
  ["M9", 763.830, 117.180],
  ["M9", 763.830, 121.180],
  ["M9", 763.830, 125.180],
  ["M9", 758.430, 113.180],
  ["M9", 758.430, 117.180],
  ["M9", 758.430, 121.180],
  ["M9", 758.430, 125.180],
  ["M9", 769.230, 163.180],
  ["M9", 769.230, 167.180],
  ["M9", 769.230, 171.180],
  ["M9", 769.230, 175.180],
  ["M9", 763.830, 163.180],
  ["M9", 763.830, 167.180],
  ["M9", 763.830, 171.180],
  ["M9", 763.830, 175.180],
  ["M9", 758.430, 163.180],
  ["M9", 758.430, 167.180],
  ["M9", 758.430, 171.180],
  ["M9", 758.430, 175.180],
  ["M9", 769.230, 213.180],
  ["M9", 769.230, 217.180],
  ["M9", 769.230, 221.180],
  ["M9", 769.230, 225.180],
  ["M9", 763.830, 213.180],
  ["M9", 763.830, 217.180],
  ["M9", 763.830, 221.180],
  ["M9", 763.830, 225.180],
  ["M9", 758.430, 213.180],
  ["M9", 758.430, 217.180],
  ["M9", 758.430, 221.180],
  ["M9", 758.430, 225.180],
  ["M9", 769.230, 263.180],
  ["M9", 769.230, 267.180],
  ["M9", 769.230, 271.180],
  ["M9", 769.230, 275.180],
  ["M9", 763.830, 263.180],
  ["M9", 763.830, 267.180],
  ["M9", 763.830, 271.180],
  ["M9", 763.830, 275.180],
  ["M9", 758.430, 263.180],
  ["M9", 758.430, 267.180],
  ["M9", 758.430, 271.180],
  ["M9", 758.430, 275.180],
  ["M9", 871.830, 13.180],
  ["M9", 871.830, 17.180],
  ["M9", 871.830, 21.180],
  ["M9", 871.830, 25.180],
  ["M9", 866.430, 13.180],
  ["M9", 866.430, 17.180],
  ["M9", 866.430, 21.180],
  ["M9", 866.430, 25.180],
  ["M9", 861.030, 13.180],
  ["M9", 861.030, 17.180],
  ["M9", 861.030, 21.180],
  ["M9", 861.030, 25.180],
  ["M9", 871.830, 63.180],
  ["M9", 871.830, 67.180],
  ["M9", 871.830, 71.180],
  ["M9", 871.830, 75.180],
  ["M9", 866.430, 63.180],
  ["M9", 866.430, 67.180],
  ["M9", 866.430, 71.180],
  ["M9", 866.430, 75.180],
  ["M9", 861.030, 63.180],
  ["M9", 861.030, 67.180],
  ["M9", 861.030, 71.180],
  ["M9", 861.030, 75.180],
  ["M9", 871.830, 113.180],
  ["M9", 871.830, 117.180],
  ["M9", 871.830, 121.180],
  ["M9", 871.830, 125.180],
  ["M9", 866.430, 113.180],
  ["M9", 866.430, 117.180],
  ["M9", 866.430, 121.180],
  ["M9", 866.430, 125.180],
  ["M9", 861.030, 113.180],
  ["M9", 861.030, 117.180],
  ["M9", 861.030, 121.180],
  ["M9", 861.030, 125.180],
  ["M9", 871.830, 163.180],
  ["M9", 871.830, 167.180],
  ["M9", 871.830, 171.180],
  ["M9", 871.830, 175.180],
  ["M9", 866.430, 163.180],
  ["M9", 866.430, 167.180],
  ["M9", 866.430, 171.180],
  ["M9", 866.430, 175.180],
  ["M9", 861.030, 163.180],
  ["M9", 861.030, 167.180],
  ["M9", 861.030, 171.180],
  ["M9", 861.030, 175.180],
  ["M9", 871.830, 213.180],
  ["M9", 871.830, 217.180],
  ["M9", 871.830, 221.180],
  ["M9", 871.830, 225.180],
  ["M9", 866.430, 213.180],
  ["M9", 866.430, 217.180],
  ["M9", 866.430, 221.180],
  ["M9", 866.430, 225.180],
  ["M9", 861.030, 213.180],
  ["M9", 861.030, 217.180],
  ["M9", 861.030, 221.180],
  ["M9", 861.030, 225.180],
  ["M9", 871.830, 263.180],
  ["M9", 871.830, 267.180],
  ["M9", 871.830, 271.180],
  ["M9", 871.830, 275.180],
  ["M9", 866.430, 263.180],
  ["M9", 866.430, 267.180],
  ["M9", 866.430, 271.180],
  ["M9", 866.430, 275.180],
  ["M9", 861.030, 263.180],
  ["M9", 861.030, 267.180],
  ["M9", 861.030, 271.180],
  ["M9", 861.030, 275.180],
  ["M9", 969.030, 13.180],
  ["M9", 969.030, 17.180],
  ["M9", 969.030, 21.180],
  ["M9", 969.030, 25.180],
  ["M9", 963.630, 13.180],
  ["M9", 963.630, 17.180],
  ["M9", 963.630, 21.180],
  ["M9", 963.630, 25.180],
  ["M9", 958.230, 13.180],
  ["M9", 958.230, 17.180],
  ["M9", 958.230, 21.180],
  ["M9", 958.230, 25.180],
  ["M9", 969.030, 63.180],
  ["M9", 969.030, 67.180],
  ["M9", 969.030, 71.180],
  ["M9", 969.030, 75.180],
  ["M9", 963.630, 63.180],
  ["M9", 963.630, 67.180],
  ["M9", 963.630, 71.180],
  ["M9", 963.630, 75.180],
  ["M9", 958.230, 63.180],
  ["M9", 958.230, 67.180],
  ["M9", 958.230, 71.180],
  ["M9", 958.230, 75.180],
  ["M9", 969.030, 113.180],
  ["M9", 969.030, 117.180],
  ["M9", 969.030, 121.180],
  ["M9", 969.030, 125.180],
  ["M9", 963.630, 113.180],
  ["M9", 963.630, 117.180],
  ["M9", 963.630, 121.180],
  ["M9", 963.630, 125.180],
  ["M9", 958.230, 113.180],
  ["M9", 958.230, 117.180],
  ["M9", 958.230, 121.180],
  ["M9", 958.230, 125.180],
  ["M9", 969.030, 163.180],
  ["M9", 969.030, 167.180],
  ["M9", 969.030, 171.180],
  ["M9", 969.030, 175.180],
  ["M9", 963.630, 163.180],
  ["M9", 963.630, 167.180],
  ["M9", 963.630, 171.180],
  ["M9", 963.630, 175.180],
  ["M9", 958.230, 163.180],
  ["M9", 958.230, 167.180],
  ["M9", 958.230, 171.180],
  ["M9", 958.230, 175.180],
  ["M9", 969.030, 213.180],
  ["M9", 969.030, 217.180],
  ["M9", 969.030, 221.180],
  ["M9", 969.030, 225.180],
  ["M9", 963.630, 213.180],
  ["M9", 963.630, 217.180],
  ["M9", 963.630, 221.180],
  ["M9", 963.630, 225.180],
  ["M9", 958.230, 213.180],
  ["M9", 958.230, 217.180],
  ["M9", 958.230, 221.180],
  ["M9", 958.230, 225.180],
  ["M9", 969.030, 263.180],
  ["M9", 969.030, 267.180],
  ["M9", 969.030, 271.180],
  ["M9", 969.030, 275.180],
  ["M9", 963.630, 263.180],
  ["M9", 963.630, 267.180],
  ["M9", 963.630, 271.180],
  ["M9", 963.630, 275.180],
  ["M9", 958.230, 263.180],
  ["M9", 958.230, 267.180],
  ["M9", 958.230, 271.180],
  ["M9", 958.230, 275.180]
]
