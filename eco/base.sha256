0caee900adcbd2e99c7d7ad86b92cd3e59641ce17e6aa2f11922395cbbaa0ae1  build/flow/5_route.def
