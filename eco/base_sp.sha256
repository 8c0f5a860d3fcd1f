f809c8b6033607a7397b2663c2b18dbcb77c74bef7a0953f84b98bc665d0b054  build/prach_part_sp/final.def
ad21caf9e4b27a3f9c38ecf2f8be778b2b008d07dc8dd0499c6068f03c65f8ce  build/prach_part_sp/final.gds
d6bcd8a5fe28b35a583d7ea1159bae552b756717e37988236651875f79a6d270  build/prach_top_sp/final.def
994a3dc4967806a5082e92403feff6ba7598b3259f5552ad0397c6e43c451a57  build/prach_top_sp/final.gds
