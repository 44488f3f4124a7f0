f759be4f4e08e1f679a204ddafc6d44d  6_final.def
