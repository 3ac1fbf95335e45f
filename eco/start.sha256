6b3dfbeb28b7c52fb39d4b059336739cddade782a9e0b4a20318da91a5ab1bd8  final.def
