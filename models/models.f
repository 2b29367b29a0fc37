models/fakeram7_256x34.sv
models/fakeram_256x128.sv
models/fakeram7_128x64.sv
models/fakeram7_256x32.sv
models/fakeram_256x64.sv
