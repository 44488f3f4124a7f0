80d8d65ca229a4e69557b90fa7d98d90  6_final.def (release 1.3, e4e6d9c)
