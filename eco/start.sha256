422e23e17c1be6832b584679b3ae59147d4ad219ab9186bdacc1a8bc967280de  11_finish.def of release 1.3 (commit 7f6b3f3), rebuilt from a clean checkout
