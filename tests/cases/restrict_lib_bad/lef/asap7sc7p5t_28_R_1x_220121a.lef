VERSION 5.8 ;
MACRO AO21x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END AO21x1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END INVx1_ASAP7_75t_R

MACRO OA21x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END OA21x2_ASAP7_75t_R

MACRO NAND2xp33_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END NAND2xp33_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

END LIBRARY
