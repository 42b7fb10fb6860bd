afaba07b3d96db992cbcafbdc481fa823ea5b72401efd7ed9817a0d6785f7933  build/dpt_lane/final.def
8c2408e2b7db9e28982cc554aeeeacd09dfb653d2b17cd125fc78eeba530b420  build/kiewa_dpt/final.def
