sim/models/fakeram7_64x256.v
sim/models/fakeregfile_128x64.v
