4c73a71ddf7a2b3b0dd3650347dfb4b3bb190c2d45c400cbd8c51966150eb3f3  sardana_glm.def
