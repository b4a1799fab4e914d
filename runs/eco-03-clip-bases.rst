ECO run 03: the bases of the DAC clip flag
==========================================

The DAC clip flag of release 1.5 is made on the routed tops of releases 1.3
and 1.4, as the release runs ``release-1.3`` and ``release-1.4`` built them
from clean checkouts. The ECO stage of each level starts only if the base's
top and tile DEF and GDS, rebuilt from the current sources, equal these
files bit for bit (``make check-base-geneva16_top_eco`` and
``make check-base-geneva16_165_top_eco``)::

   e5496030a5dc3c5d2fe07a326c5ec0c21bbc3038c49e9b8865e983e60dd16780  build/geneva16_top/final.def
   7a52d8fea37a12fdad5be87cd2f20e1a55942f8e06ac606de73844db6e3d8ae7  build/geneva16_top/final.gds
   111d238498f9e389d221848b9cfedd8d560a551370b613f35f5cacd1918e1a79  build/geneva16_tile/final.def
   7642e314a4dea96469956d40a3144bfb7edf3e42896a52a9136d381b4f1ecabb  build/geneva16_tile/final.gds
   439a660c362e513ac061df6df7922aa9211c3f40b9252d2670c1a3dcb26fc162  build/geneva16_165_top/final.def
   171ecd30ece59c4eec15e1bb653ef7d66abee3379ec0f4f75838f723bea5f14f  build/geneva16_165_top/final.gds
   c271cb01155c699a74b25d92cd44a9fa84d248c9af5204ed928a4bf6d86ec9b9  build/geneva16_165_tile/final.def
   acfa34063072e62963020b59d5aade859a59d12b6dea863e9320ecf1122c4efe  build/geneva16_165_tile/final.gds
