e7a01e77d8367c720c07766c4e75513ec3d18eb803d714d8dbd9e0119081f14e  build/flow/5_route.def
