a56d03928562cd62b4776d6185e244f21b4515ec78b0ca230f6f098f2c7ab1e7  build/flow/5_route.def
